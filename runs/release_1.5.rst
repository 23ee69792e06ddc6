Release 1.5
===========

Release 1.5 is commit 83e41e9: the RTL with five repairs found by directed tests at the
ports (``runs/rtl_freeze.rst``), the flow after release 1.4 (``runs/handoff_closure.rst``), and
CI gates on the routed layout of both levels. Both levels were laid out again from commit
0cc0120 in an empty build folder on a new machine, as runs L29 and D19, side by side at eight
threads each (28 and 34 minutes to GDS). The block's release run was made on commit 83e41e9,
and later commits change only documents, records and pictures.

Layouts
-------

=================================  =====================  =====================
Figure                             L29 (block)            D19 (derivative)
=================================  =====================  =====================
synthesized cells                  106,505                162,172
placed cells                       125,478                189,350
setup, global route, slow          +0.063 ns              +0.225 ns
setup after detailed routing       +0.155 ns              +0.394 ns
setup and hold after the repair    +0.413 / +0.107 ns     +0.399 / +0.100 ns
with the fill as ground (flow)     +0.265 / +0.072 ns     +0.323 / +0.087 ns
router violations, open nets       0, 0                   0, 0
power on the workload (typical)    75.56 mW               83.41 mW
=================================  =====================  =====================

The routed repair ended after two passes on the block and one on the derivative. The slack figures of the repair and of the
fill are the flow's final timing on the sign-off-like extraction, and ``make check-router-drc
check-unrouted check-final-slack`` passed on both levels.

Record runs
-----------

``signoff run --record --only size,placement,routing,parasitics,slack,power,constrained,exceptions``
passed every group on both levels (block 24 minutes, its routing check 1,434 s; derivative 67
minutes, its routing check 4,027 s) and wrote the moved figures into ``runs/signoff.csv``. The
throughput test prints two new figures, the slot 0 and CQI type 1 boundaries, which a later
``--record --only bench`` run of each level added.

The block
---------

``make signoff SIGNOFF_FLAGS=--release`` ran the release run of the sign-off command on the
filled layout in 100 minutes, on commit 83e41e9::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  placement    3 of 3 items passed, 144 s
    PASS  structure    6 of 6 items passed, 144 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  grid         7 of 7 items passed, 230 s
    PASS  antenna      1 of 1 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 460 s
    PASS  crossings    6 of 6 items passed, 488 s
    PASS  macros       11 of 11 items passed, 490 s
    PASS  equiv        6 of 6 items passed, 526 s
    PASS  parasitics   3 of 3 items passed, 569 s
    PASS  electrical   19 of 19 items passed, 569 s
    PASS  slack        36 of 36 items passed, 587 s
    PASS  corners      12 of 12 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 635 s
    PASS  exceptions   3 of 3 items passed, 1128 s
    PASS  clocks       16 of 16 items passed, 1131 s
    PASS  constrained  19 of 19 items passed, 1131 s
    PASS  sdc          21 of 21 items passed, 1134 s
    PASS  power        4 of 4 items passed, 1807 s
    PASS  gatesim      24 of 24 items passed, 1837 s
    PASS  ir           2 of 2 items passed, 2047 s
    PASS  routing      6 of 6 items passed, 2138 s
    PASS  rtl          7 of 7 items passed, 2206 s
    PASS  lvs          11 of 11 items passed, 2625 s
    PASS  drc          3 of 3 items passed, 2924 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 3035 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hsdpcch: 31 passed; not applicable: frozen, rebuilt, levels

Setup +0.413 ns (func) and +1.887 ns (shift) at slow, hold +0.107 ns at fast, port skew
0.113 ns against the goal of 0.25 ns, power 75.56 mW, static drop 0.135% over the TopMetal1
straps, 106,505 synthesized and 125,478 placed cells, coverage 99.5% of lines and 99.1% of
branches, and mutants 28 of 30 and 18 of 20. The four survivors (the toggle synchronizer's
second stage and slice 1's ``cqi_type`` without reset, the threshold unit's read tag indices
through a flush, and the weight bank's own read guard on its write enable) are each proved
harmless from reset by ``make prove-mutants``.

The timing with the fill as ground (``make check-fill-timing``) passed its eight groups with
setup +0.265 ns (func) and +1.518 ns (shift), hold +0.072 ns and port skew 0.166 ns, and the own
checks passed::

    PASS  check-setup-target: setup_slack_func_slow_1p08V_125C_ns without_fill +0.413 ns,
          with_fill +0.265 ns; least +0.265 ns against +0.250 ns
    PASS  check-setup-target: port_skew_ns without_fill 0.113 ns, with_fill 0.166 ns;
          largest 0.166 ns against 0.250 ns
    PASS check-reset-x: rtl, synthesized netlist, layout netlist
    PASS check-scan-shift: chains traced in the netlist, shift simulation
    PASS  no TopMetal2: no shape on layer 134 in 344 cells
    PASS  utilization: 66.43% of the core (target 63 +/- 5)
    PASS  grid current density: worst 0.1360 of the limit, VSS on Metal1
    PASS  register displacement: 6729 of 6730 (99.99%) within two rows and 20 um, final.def

``make signoff`` was stopped once its sign-off run had ended, since the timing with the fill and
the grid fed at the chip's crossings had been started by hand beside the faults with the same
commands; the fill timing was judged by ``make check-setup-target`` as above. The grid fed at the
372 crossings then passed its power and IR groups (IR in 1,156 s), and ``check_grid_em.py
--feed``, the judging step of ``make check-grid-feed``, read::

    PASS  grid current density and drop at the feed points: worst 0.1360 of the limit, VSS on
          Metal1, worst drop 0.1396%

The release run's own IR check, fed along the straps, read 0.135%.

``make check-density`` found only the chip's TM2.c (drc 3,096 s, beside the release run), and
``make handoff`` passed at both corners: 164 pins within their budgets (smallest slack 0.127 ns,
``scan_out[0]`` early at fast), and the views within 0.003 ns of the netlist.

The first release run of L29 failed on two items, neither of them the layout's. A fault copied the
project while a bench round was being added to it, so the copy's bench lacked an included file
and its grid run could not build (``grid_feed_one_strap``), and the record check missed the two
boundary figures that the throughput test prints, which the ``--record`` run had not written
since it left the bench out. The two figures were recorded with ``--record --only bench`` and the
run was made again with the tree unchanged during it.


The derivative
--------------

D19's record run, its function run on the final bench (``make LEVEL=hsdpcch4 function``: bench 16
of 16, coverage 99.5% of lines and 99.1% of branches, mutants 27 of 30 and 18 of 20) and ``make
LEVEL=hsdpcch4 handoff`` passed. Its release run was not made: at over two and a half hours on a
machine of its own it could not follow the block's within the session, and it stays open with
the derivative's density, extra DRC and trials.

CI
--

``bash .ci/run`` on a clean clone of 11e5817 with an empty HOME passed in 3,751 s (62.5
minutes), with the block's first release run and the derivative's hand-off beside it for most of
that time. The function runs of the two levels took their first 20 minutes side by side, and the
two layouts with their gates the rest. The commits after 11e5817 change the bench, proofs,
documents and records. CI misses its aim of 30 minutes: the derivative's flow alone takes 38
minutes to its final timing.
