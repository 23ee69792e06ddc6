Release 1.5
===========

Release 1.5 is commit 83e41e9 for the block and ace3290 for the derivative: the RTL with five
repairs found by directed tests at the ports (``runs/rtl_freeze.rst``), the flow after release
1.4 (``runs/handoff_closure.rst``), and CI gates on the routed layout of both levels. Both levels were laid out again from commit
0cc0120 in an empty build folder on a new machine, as runs L29 and D19, side by side at eight
threads each (28 and 34 minutes to GDS). The block's release run was made on commit 83e41e9.
Commit ace3290 fills Metal3 of the derivative in its pin margins too, which made D19 into D20,
and the derivative's release run was made on it; the other commits after 83e41e9 change only
documents, records and pictures.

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


The derivative's Metal3 density
-------------------------------

D19's filled GDS read 34.28% of Metal3 by the project's density script
(``scripts/layer_density.py``), under the 35% of M3.j, where D12 of release 1.4 had read 35.12%.
Its drawn Metal3 covers 19.46% of the die and its fill 14.82%. Two places were free of Metal3
fill by the flow's keep-outs. A scratch measurement on D19's GDS (not committed) weighed the first:
the pin margins between the die's and the core's edges, 114,852 um2 (1.72% of the die), held
461 um2 of drawn Metal3, the pins, and 112,237 um2 (1.68% of the die) of ground at least 1 um
wide and 0.42 um from any Metal3. The second, the band of 2 um round the twelve SRAMs, on their
summed outline of 20,942 um by the macros' abstracts, is at most 0.63% of the die, of which narrowing it to the kit's 0.42 um would free
about three quarters. Only the margins could lift the layer by the 0.72 points it lacked with
room to spare.

Commit ace3290 fills Metal3 in the pin margins on the derivative alone (``margin_layers`` in
``flow/metal_fill.tcl``), from 1 um inside the die's edge and 2 um away from every Metal3 pin
shape (141 pins). The abstract obstructs every layer over the whole outline, so the chip's
wires keep their space to the block's edge as before. The block keeps the fill inside the core:
its fill stages ran again on the new script and wrote the same DEF (SHA-256 unchanged), so L29 and
its release run stand. On the derivative the fill was drawn again on D19's routed database, as
layout D20, in two rounds as before (7 minutes), and the GDS merged again:

==========  ==============  ============  ============
Layer       kit's bounds    D19           D20
==========  ==============  ============  ============
Activ       35 to 55%       35.72%        35.72%
Metal1      35 to 60%       43.71%        43.69%
Metal2      35 to 60%       35.61%        35.59%
Metal3      35 to 60%       34.28%        35.26%
Metal4      35 to 60%       38.98%        38.96%
Metal5      35 to 60%       45.37%        45.15%
TopMetal1   25 to 70%       41.64%        41.92%
==========  ==============  ============  ============

The fill's pattern starts from the die's corner now, not the core's, so every layer moves a
little. Metal3's fill went from 14.82% to 15.80% of the die. The window minimum of Metal3 reads
26.85% against the 25% of M3Fil.h. ``make LEVEL=hsdpcch4 check-density`` then found only the
chip's TM2.c (drc 3,473 s): the kit's deck passes M3.j on D20.

The fill's timing moved a little with the new pattern: the flow's final timing reads +0.399 ns
and +0.100 ns without fill, as on D19, and +0.306 ns (slow) and +0.085 ns (fast) with the fill as
ground, against +0.323 and +0.087 ns on D19; ``make LEVEL=hsdpcch4 check-final-slack
check-unrouted`` passed. ``make LEVEL=hsdpcch4 check-fill-timing`` passed its eight groups with
setup +0.305 ns (func, slow), hold +0.085 ns (fast) and port skew 0.129 ns.

The derivative
--------------

D19's record run, its function run on the final bench (``make LEVEL=hsdpcch4 function``: bench 16
of 16, coverage 99.5% of lines and 99.1% of branches, mutants 27 of 30 and 18 of 20) and ``make
LEVEL=hsdpcch4 handoff`` passed before its fill was drawn again. On D20, ``make LEVEL=hsdpcch4
signoff SIGNOFF_FLAGS=--release`` ran the release run of the sign-off in 72 minutes on commit
ace3290, with the tree unchanged during it::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  structure    6 of 6 items passed, 210 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  antenna      1 of 1 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 558 s
    PASS  crossings    6 of 6 items passed, 669 s
    PASS  equiv        6 of 6 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 797 s
    PASS  macros       11 of 11 items passed, 894 s
    PASS  electrical   19 of 19 items passed, 1197 s
    PASS  parasitics   3 of 3 items passed, 1198 s
    PASS  slack        36 of 36 items passed, 1226 s
    PASS  corners      12 of 12 items passed, 1241 s
    PASS  exceptions   3 of 3 items passed, 2029 s
    PASS  constrained  19 of 19 items passed, 2031 s
    PASS  clocks       16 of 16 items passed, 2032 s
    PASS  sdc          21 of 21 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2211 s
    PASS  power        4 of 4 items passed, 2305 s
    PASS  ir           2 of 2 items passed, 2697 s
    PASS  rtl          7 of 7 items passed, 2827 s
    PASS  lvs          11 of 11 items passed, 3539 s
    PASS  drc          3 of 3 items passed, 3963 s
    PASS  routing      6 of 6 items passed, 3967 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       11 of 11 items passed, 4324 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hsdpcch4: 31 passed; not applicable: frozen, rebuilt, levels

Setup +0.400 ns (func) and +2.337 ns (shift) at slow, hold +0.101 ns at fast, port skew
0.070 ns, power 83.41 mW, static drop 0.128% (VDD) and 0.124% (VSS) along the TopMetal1 straps,
162,172 synthesized and 189,350 placed cells, coverage 99.5% of lines and 99.1% of branches, and
mutants 27 of 30 and 17 of 20. The gate-level runs passed all twelve tests on the synthesized and
on the routed netlist, and LVS compared 410,333 instances, 190,212 nets and 172 ports. The six
survivors are the toggle synchronizer's second stage and slice 1's ``cqi_type`` without reset,
slice 2's clock gate with its clock inverted (no proof; a timing fault), the threshold unit's read
tag indices through a flush (mutant 95), a valid register of slice 2's CQI/PCI maximum tree
(mutant 97) and the weight bank's own read guard on its write enable (mutant 105), which the
function run had set aside and the release run drew; ``make prove-weight-bank``, on the weight
writer and bank that both levels share, passed again on commit ace3290. The record check found
every figure within 2% of ``runs/signoff.csv``, since the new fill moves none of them.

The block's ``make check-drc-extra`` had been started beside the run and was killed by the
kernel when the machine's memory ran out (47.7 GB in use at 07:39, during the derivative's
exceptions and LVS), as its lower priority intended. Started again on commit ace3290 after the
sign-off run had ended (the derivative's ``make LEVEL=hsdpcch4 handoff`` ran beside it), it
passed::

    PASS  drc          3 of 3 items passed, 10403 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

with the deck item "ran 862 KLayout rules" and ``drc_violations`` 0 on the block's filled GDS
(SHA-256 3c99d984…, DEF 19c1ee25…). The derivative's ``make LEVEL=hsdpcch4 check-drc-extra``
on commit ace3290, with the CI run below beside it for its first hour, passed as well::

    PASS  drc          3 of 3 items passed, 15552 s

with "ran 862 KLayout rules" and ``drc_violations`` 0 on D20's filled GDS (SHA-256 beb7bc49…,
DEF 59664396…).

The timing with the fill as ground (``make check-fill-timing``, within ``make signoff``) passed its
eight groups with setup +0.305 ns (func) and +2.222 ns (shift), hold +0.085 ns and port skew
0.129 ns. ``make check-floorplan`` passed its ten items on the placed layout (``0 checks
failed``), and the other own checks read::

    PASS  check-setup-target: setup_slack_func_slow_1p08V_125C_ns without_fill +0.400 ns,
          with_fill +0.305 ns; least +0.305 ns against +0.250 ns
    PASS  check-setup-target: port_skew_ns without_fill 0.070 ns, with_fill 0.129 ns;
          largest 0.129 ns against 0.250 ns
    PASS check-reset-x: rtl, synthesized netlist, layout netlist
    PASS check-scan-shift: chains traced in the netlist, shift simulation
    PASS  no TopMetal2: no shape on layer 134 in 344 cells
    PASS  utilization: 66.41% of the core (target 63 +/- 5)
    PASS  grid current density: worst 0.1875 of the limit, VSS on Metal1
    PASS  register displacement: 11274 of 11274 (100.00%) within two rows and 20 um, 7_dplace.def
    PASS  register displacement: 11272 of 11274 (99.98%) within two rows and 20 um, final.def

The grid fed only at the 972 crossings of the chip's TopMetal2 straps with the derivative's
(``make check-grid-feed``, the last step of ``make signoff``) passed its power and IR groups, and
its judging step read::

    PASS  grid current density and drop at the feed points: worst 0.1875 of the limit, VSS on
          Metal1, worst drop 0.1368%

The whole ``make signoff`` took 3 hours 26 minutes: the sign-off run 72 minutes, and the timing
with the fill, the own checks and the fed grid the rest.

``make LEVEL=hsdpcch4 handoff`` then passed again on D20's views and GDS (commit ace3290): 164
pins within their port budgets at both corners, the smallest slack 0.128 ns (``scan_out[0]``,
early, fast), and the views' slacks within 0.002 ns over and 0.005 ns under the netlist's.

CI
--

``bash .ci/run`` on a clean clone of 11e5817 with an empty HOME passed in 3,751 s (62.5
minutes), with the block's first release run and the derivative's hand-off beside it for most of
that time. The function runs of the two levels took their first 20 minutes side by side, and the
two layouts with their gates the rest. The commits after 11e5817 change the bench, proofs,
documents and records. CI misses its aim of 30 minutes: the derivative's flow alone takes 38
minutes to its final timing.

Since commit 73f3178 the derivative's job ends, as the block's does, with the equivalence of its
routed netlist with the RTL (``make LEVEL=hsdpcch4 equiv EQUIV_NETLIST=final``). ``bash .ci/run``
on a clean clone of c54b4b4 with an empty HOME passed in 3,088 s (51.5 minutes), with the
derivative's ``check-drc-extra`` beside it. The derivative's check proved D20's netlist
equivalent in 101 s, and its job ended five minutes before the block's, so the check adds no time
to CI.
