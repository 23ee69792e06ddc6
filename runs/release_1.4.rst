Release 1.4
===========

Release 1.4 is commit bc3b90f: both levels with at least 0.25 ns of setup slack in func at the
slow corner, with and without the fill as ground, for metal-only changes (``runs/setup_margin.rst``).
The RTL changed after freeze (``runs/rtl_freeze.rst``), so every figure moved, and each level was
built again from a clean clone of bc3b90f with an empty build folder, beside the folder of the
locked limits. Later commits add the spare timing trial, its pending row, records and documents,
and change no built file; the clone was brought up to 62399f0 during the block's sign-off run
for the trial. Paths are relative to the clone's root.

Order and memory
----------------

``--release`` and ``--record`` cannot run together, so each level first ran ``signoff run
--record --only size,placement,routing,parasitics,slack,power,constrained,exceptions`` (13 and
about 20 minutes), which wrote its new figures into ``runs/signoff.csv``, and then the release
run compared against them.

The block's first ``make signoff`` was killed by the kernel for want of memory 22 minutes in,
during its faults, at 47.6 GB in use. Beside it ran the derivative's ``make check-density``, whose
own processes took 23.5 GB (not the 15 GB that the README gave), a fill experiment, and a spare
trial's DRC and LVS on a copy of release 1.3. The block's run was started again once the
derivative's density run had passed its peak, with only small runs and CI beside it, and the
spare trial's runs were given the highest score for the kernel's choice (``oom_score_adj`` 1000;
one of them was killed in their stead at 01:28). The derivative's ``make signoff`` ran once the
block's sign-off run had its verdict, with the block's short checks and its hand-off beside it.
The density runs took 35 minutes on the block (drc 2,110 s) and 46 minutes on the derivative
(drc 2,756 s).

The two-slice block
-------------------

``make signoff SIGNOFF_FLAGS=--release`` found the layout built (content stamps) and ran the
release run of the sign-off command on the filled layout in 75 minutes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  bench        14 of 14 items passed, 76 s
    PASS  structure    6 of 6 items passed, 100 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  antenna      1 of 1 items passed, 161 s
    PASS  crossings    6 of 6 items passed, 309 s
    PASS  macros       11 of 11 items passed, 335 s
    PASS  coverage     3 of 3 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   19 of 19 items passed, 365 s
    PASS  slack        36 of 36 items passed, 376 s
    PASS  corners      12 of 12 items passed, 377 s
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  exceptions   3 of 3 items passed, 659 s
    PASS  constrained  19 of 19 items passed, 660 s
    PASS  clocks       16 of 16 items passed, 660 s
    PASS  sdc          21 of 21 items passed, 660 s
    PASS  power        4 of 4 items passed, 1042 s
    PASS  gatesim      20 of 20 items passed, 1107 s
    PASS  routing      6 of 6 items passed, 1194 s
    PASS  rtl          7 of 7 items passed, 1264 s
    PASS  ir           2 of 2 items passed, 1308 s
    PASS  lvs          11 of 11 items passed, 1691 s
    PASS  drc          3 of 3 items passed, 1710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 2814 s
    SIGNOFF PASS hsdpcch: 31 passed; not applicable: frozen, rebuilt, levels

Setup +0.303 ns and hold +0.111 ns (fast), power 73.91 mW (69.56 mW in release 1.3), 103,607 synthesized and 123,562 placed
cells, the setup goal of +0.25 ns met. The record check compared with the figures that the
``--record`` run had written. Then ``check-fill-timing``::

    PASS  electrical   19 of 19 items passed, 559 s
    PASS  slack        36 of 36 items passed, 568 s
    FAIL  clocks       15 of 16 items passed, 893 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.50389 ns (at most 0.5),
            g_lane[6].u_symbol_bank.capture[23]$_DFF_P_/CLK at 2.642, mean 2.138;
            1 of 512 port registers over
    figures: setup_slack_ns=0.25518 hold_slack_ns=0.095787
    SIGNOFF FAIL hsdpcch_fill_timing (not signed off): 7 passed; failed: clocks

Setup +0.255 ns (func) and +2.694 ns (shift), hold +0.096 ns (fast). The fill as ground slows the
clock tree, and one capture register of lane 6 sits 3.9 ps beyond the bound of port skew. It
stands in ``signoff/pending`` (row ``hsdpcch_fill_timing:clocks:...``), since mending it needs a
band beside clock nets and a new fill, DRC, LVS and density run of the block. The failure stopped
``make signoff`` before its own checks, which then ran one by one::

    PASS  check-setup-target: setup_slack_func_slow_1p08V_125C_ns without_fill +0.303 ns,
          with_fill +0.255 ns; least +0.255 ns against +0.250 ns
    0 checks failed   (check-floorplan)
    PASS check-reset-x: rtl, synthesized netlist, layout netlist
    PASS check-scan-shift: chains traced in the netlist, shift simulation
    PASS  no TopMetal2: no shape on layer 134 in 344 cells
    PASS  utilization: 65.66% of the core (target 63 +/- 5)
    PASS  register displacement: 6728 of 6730 (99.97%) within two rows and 20 um, final.def
    PASS  grid current density: worst 0.1736 of the limit, VSS on Metal1
    PASS  grid current density and drop at the feed points: worst 0.1749 of the limit, VSS on
          Metal1, worst drop 0.0996%

``make check-density`` found only the chip's TM2.c (drc 2,110 s); ``make handoff`` passed but for
one slack of the view against the netlist (row ``handoff-views``)::

    PASS  hand-off timing slow: every budgeted pin within its port budget
    PASS  hand-off timing fast: every budgeted pin within its port budget
    FAIL  ring_shift: hold slack 1.750 ns in the view and 1.810 ns on the netlist, the view
          pessimistic by 0.060 ns
    PASS  hand-off view and netlist agree at fast: ...

The four-slice derivative
-------------------------

``make LEVEL=hsdpcch4 signoff SIGNOFF_FLAGS=--release`` ran its release run in 121 minutes, 71 of
them in the faults (the two grid faults each run power and ir on a copy)::

    PASS  bench        14 of 14 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 649 s
    PASS  slack        36 of 36 items passed, 1011 s
    PASS  clocks       16 of 16 items passed, 1666 s
    PASS  power        4 of 4 items passed, 1862 s
    PASS  ir           2 of 2 items passed, 2301 s
    PASS  routing      6 of 6 items passed, 2460 s
    PASS  lvs          11 of 11 items passed, 2854 s
    PASS  drc          3 of 3 items passed, 2962 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 4290 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsdpcch4: 31 passed; not applicable: frozen, rebuilt, levels

Setup +0.309 ns (func) and +2.810 ns (shift), hold +0.110 ns (fast), power 76.91 mW, 157,303
synthesized and 183,181 placed cells; mutants 27 of 30 and 19 of 20, as in release 1.3. Then
``check-fill-timing`` passed all eight checks (setup +0.267 ns func, +2.465 ns shift, hold
+0.083 ns fast, port skew 0.124 ns), and the own checks::

    PASS  check-setup-target: setup_slack_func_slow_1p08V_125C_ns without_fill +0.309 ns,
          with_fill +0.267 ns; least +0.267 ns against +0.250 ns
    PASS check-reset-x: rtl, synthesized netlist, layout netlist
    PASS check-scan-shift: chains traced in the netlist, shift simulation
    PASS  no TopMetal2: no shape on layer 134 in 345 cells
    PASS  utilization: 65.03% of the core (target 63 +/- 5)
    PASS  grid current density: worst 0.1391 of the limit, VDD on Metal1
    PASS  register displacement: 11273 of 11274 (99.99%) within two rows and 20 um, final.def

``check-grid-feed``, which release 1.3 left unrecorded, then passed (power 797 s, ir 1,752 s)::

    PASS  grid current density and drop at the feed points: worst 0.1392 of the limit, VSS on
          Metal1, worst drop 0.1075%

``make LEVEL=hsdpcch4 check-density`` found only TM2.c (drc 2,756 s), and ``make
LEVEL=hsdpcch4 handoff`` passed but for the same slack as the block's (ring_shift hold 1.705 ns
in the view, 1.761 ns on the netlist, 0.055 ns pessimistic).

Density
-------

The deck's global figures (its density log)::

    layer      hsdpcch  hsdpcch4  bounds
    Activ       35.55%    35.55%  35 to 55%
    GatPoly     21.70%    21.88%  15% at least
    Metal1      43.54%    43.96%  35 to 60%
    Metal2      36.71%    36.47%  35 to 60%
    Metal3      35.81%    35.12%  35 to 60%
    Metal4      40.13%    39.03%  35 to 60%
    Metal5      44.12%    45.65%  35 to 60%
    TopMetal1   36.28%    39.47%  25 to 70%
    TopMetal2    0.00%     0.00%  25 to 70%

The wider bands took Metal2 and Metal3 down by about a point on the block (37.70 and 36.87% in
release 1.3) and Metal3 of the derivative from 35.42% to 35.12%, 0.12 points over its minimum.

The spare timing trial
----------------------

``make spare-trial`` on the block's release layout chose the worst setup path into the scheduler
by the flow's timing, ``pick_user[4]`` to ``job_overrun`` (+0.322 ns at sign-off), and put
``spare_61_buf_1``, the nearest free buffer, 53.3 um from the sink, in series on its last net. The
net grew from 8.8 um to 50.8 um and the new net is 56.4 um. Last stages of the path at slow
(``spare_trial.rpt``)::

                                 driver    spare  to sink    setup
      without fill, signed off   0.1688        -   0.0003   0.3415
      without fill, trial        0.2814   0.2613   0.0025   0.3471
      fill as ground, trial      0.2815   0.2614   0.0025   0.3469

    setup, endpoint, func at slow   signed off +0.3219 / +0.3132   trial -0.0578 / -0.0666
                                    (without fill / with the fill as ground)

The buffer takes 0.261 ns and its driver 0.113 ns more for the longer net, 0.38 ns in all, so the
trial fails below zero, as it must when the margin does not cover the fix. The 0.25 ns of the
plan covers a small gate with a few tens of micrometres of wire; this spare stands 53 um away and
needs more than 100 um of new wire, so a fix there would also resize the driver or take a nearer
spare. The misses stand in ``signoff/pending``. LVS passed, [frozen] found 0 cells added, removed,
resized or moved and 4 nets rerouted, the frozen-fill check passed, and DRC with the density
rules found only TM2.c. ``make spare-trial`` took about 90 minutes, most of it in the sign-off runs. On release 1.3's layout the same
trial raised its path from +0.061 to +0.067 ns (the buffer isolated a 115 um net), and a spare
197 um away read -0.457 ns.

CI
--

``bash .ci/run`` on a clean clone of bc3b90f with an empty HOME passed in 2,788 s (46.5 minutes)
on a machine busy with the block's sign-off and density runs, the derivative's sign-off run and
the spare trial; release 1.3's ran in 2,210 s on its own. The flow adds a first global placement
for the spare sites and the repair passes, a few minutes in all.

Not run
-------

* ``make fill-capacitance`` (the 'tool:' row fill-extraction) was not run again.
* The kit's extra DRC rules on either filled GDS, and ``make refill-trial`` on the new layout.
