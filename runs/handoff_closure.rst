Hand-off closure
================

Release 1.4 signed off both levels with at least +0.25 ns of setup margin, but left misses that
a chip team would send back: the block's port skew with the fill as ground (0.504 ns against
0.5 ns), the hand-off views' hold arc of ``ring_shift`` (0.060 ns pessimistic against the check's
0.050 ns), the kit's extra DRC rules never run on a filled GDS, a spare timing trial that failed,
the derivative's spare reach (142 um), the correlation bounds and the block's control mutant 93.
This record gives the cause and the change for each, with the runs that measured them. The RTL,
the clock, its uncertainty and derate, the outlines, the SRAMs, the port budgets, the testbench
and the reference model are unchanged.

Port skew
---------

Sign-off holds every register on a port or SRAM path within 0.5 ns of their mean clock arrival.
Release 1.4 read 0.475 ns on the block without fill and 0.504 ns with the fill as ground, at
``g_lane[6].u_symbol_bank.capture[23]``, against 0.095 ns at release 1.0 and 0.124 ns on the
derivative. Its clock skew figure had risen from 0.209 ns (release 1.0) to 0.610 ns.

Diagnosis, on the release 1.4 layout (L24) at slow, late arrivals with the flow's constraints:

* The late registers share one branch of the tree: ``clkbuf_3_1__f`` (1528, 378 um) drives
  ``clkbuf_leaf_1`` (1087, 227), which drives ``clkbuf_5_2_0`` (835, 370) and the clock gates of
  lanes 8 and 9, and ``clkbuf_5_2_0`` drives ``clkbuf_6_11_0`` (1286, 234) below the south inner
  tier. The 1,175 registers behind ``clkbuf_leaf_1`` are the capture rows of lanes 6, 8 and 9,
  352 scheduler registers and the weight writer.
* After routing they arrive 0.232 ns after the mean of all registers (2.314 against 2.082 ns),
  and the latest 0.55 ns after it. At the clock tree stage, on the tree builder's own estimate,
  the same registers arrived 0.012 ns after the mean (1.904 against 1.892 ns): the tree was
  balanced on straight wires.
* The branch's nets are routed two to three times their pin span: ``clknet_leaf_1`` 2,122 um
  for a span of 919 um, ``clknet_5_2_0`` 2,537 um for 1,274 um, ``clknet_7_59`` 1,124 um for
  378 um. An SRAM blocks Metal1 to Metal4 and Metal5 runs east and west only, so the route from
  ``clkbuf_5_2_0`` north of the south inner tier to ``clkbuf_6_11_0`` south of it runs 570 um east
  on Metal5 to the channel at x = 1866 um, down Metal4 and back west.
* The global routes already take the detour: at global route the branch read 0.233 ns after the
  mean (2.369 against 2.136 ns).

The release 1.0 layout was not kept, so its tree could not be compared branch by branch. Whether
the tree builder puts a branch across a tier depends on where the placement leaves the cells; the
layouts of this release (below) have no such branch.

``doc/clock_arrival_1.4.png`` shows the arrival of each register of release 1.4 over the
floorplan, against the mean of the 1,279 registers on port and SRAM paths, at slow on the
sign-off extraction without fill (``make clock-arrival``, OpenROAD, midway between the early and
the late arrival; the figure is the picture's own and not sign-off's). The capture rows of the
south tier stand 0.25 to 0.42 ns after the mean.

Fix: the tree is evened out on the global routes (``flow/global_route.tcl``): after the first
global route the flow runs the router's tree repair on the global-route parasitics, which take
the detours, and routes the changed nets again. The SRAM branch keeps the lead that the clock
tree stage gave it: without that, the repair evened it out and the SRAM read paths lost 0.3 ns
(run L25, +0.074 ns on lane 7's capture registers). On the release 1.4 clock tree (run CT2) the
repair took the register arrivals at global route from 2.054 to 2.671 ns (0.518 ns after the
mean at the latest) to 2.287 to 2.526 ns (0.143 ns), setup at global route from -0.231 to
+0.091 ns and hold at slow from -0.051 to +0.171 ns.

On the placements of this release the tree builder put no branch across a tier, and the repair
kept no round for ``clk_core``. Sign-off's timing runs (``signoff run --only timing`` and ``make
check-fill-timing``) on the layouts:

==========================  =======================  =======================  =======================
Port skew, slow (ns)        without fill             fill as ground           clock skew (ns)
==========================  =======================  =======================  =======================
block, release 1.4 (L24)    0.475                    0.504                    0.610 / 0.675
block, L27                  0.053                    0.086                    0.173 / 0.212
block, L28                  0.054                    0.085                    0.173 / 0.212
derivative, release 1.4     0.107                    0.124                    0.214 / 0.292
derivative, D18             0.081                    0.108                    0.247 / 0.342
==========================  =======================  =======================  =======================

At the typical and fast corners the block reads 0.045 and 0.038 ns (L27). The latest port
register of L28 at slow is 0.100 ns after the mean of the picture's 1,274 port and SRAM-path
registers (``doc/clock_arrival.png``), against 0.419 ns on release 1.4. ``make
check-setup-target`` now reads ``port_skew_ns`` beside the setup slack from both runs, and
``check-setup-target-test`` fails a grounded-fill report of 0.40 ns; the release 1.4 reports fail
it too (0.504 ns).

The routed repair
-----------------

The tree change moved the port paths, and with the new spare groups the first runs lost setup
with the fill as ground (block L26 +0.242 ns, derivative D17 +0.230 ns). In both the binding path
stood just above the routed repair's margin without fill (0.3 and 0.35 ns) with small drivers on
long nets: the block's scheduler path into ``job_incomplete`` with an ``inv_1`` on 124 fF, the
derivative's path from ``u_finger_writer.wr_data[0]`` to lane 6's SRAM with ``inv_2`` cells on
0.29 and 0.34 pF, which the fill as ground slows by 0.06 to 0.12 ns. The routed repair now aims at
0.4 ns. On the derivative (D15) a hold buffer of the repair, a ``buf_1`` on a net to two of lane
9's SRAM data pins, left them at 0.628 ns of slew against their 0.595 ns, so the repair now mends
slew and load after its hold buffers as well.

=====================  ============================  ============================
Flow timing, slow /    block L28                     derivative D18
fast (ns)
=====================  ============================  ============================
setup without fill     +0.409 (sign-off +0.404)      +0.429 (sign-off +0.430)
setup, fill as ground  +0.300 (sign-off +0.301)      +0.300 (sign-off +0.300)
hold without fill      +0.103 (sign-off +0.103)      +0.069 (sign-off +0.068)
hold, fill as ground   +0.086 (sign-off +0.086)      +0.037 (sign-off +0.037)
=====================  ============================  ============================

The derivative's hold with the fill as ground is thinner than in release 1.4 (+0.083 ns).

Hand-off view
-------------

The hand-off check times each Liberty view in a top and the flat netlist with parasitics under
the same budgets, and allows a view's slack 0.010 ns over the netlist's and 0.050 ns under it.
At slow the hold slack of ``ring_shift`` read 1.750 ns in the block's view and 1.810 ns on its
netlist (1.705 and 1.761 ns on the derivative).

The driver of the clock port, the clock reconvergence credit and the derate were ruled out: the
written constraints have no driving cell, the credit is 0 on both sides, and the clock paths of
the view session and of the netlist agree within 0.1 ps. The difference lies in one gate. By
default the router times the inputs of a gate that carry one signal as switching together, and
OpenSTA, which the chip and the check use, times them one at a time. ``ring_shift`` reaches the
enable muxes of the 1,296 ring registers, and on its earliest path to ``ring_bits[611]`` the
``a221oi`` stage read 0.1299 ns in the view session and 0.1881 ns on the netlist:

=======================================  ==================  ==================
Worst hold path of ``ring_shift``, slow  view session        netlist
=======================================  ==================  ==================
``input55144/X`` (``buf_4``)             0.1858 ns           0.2007 ns
``u_config_ring._5481_/Y`` (``a221oi``)  0.1299 ns           0.1881 ns
capture clock at ``ring_bits[611]``      1.5953 ns           1.5954 ns
library hold time                        -0.2635 ns          -0.2679 ns
=======================================  ==================  ==================

The views are now written with one input at a time (``tools/hooks/timing_view.tcl``, sourced by
``flow/handoff.tcl``). On the release 1.4 layouts every slack of the views then agrees with the
netlist within 0.004 ns:

===========================  ============================  ============================
View minus netlist           before                        after
===========================  ============================  ============================
block, slow                  -0.060 (ring_shift hold)      -0.004 (``scan_out[2]`` late)
block, fast                  -0.025 (ring_shift hold)      -0.002 (``scan_out[5]`` late)
derivative, slow             -0.056 (ring_shift hold)      -0.002 (``res_data[0]`` late)
derivative, fast             -0.023 (ring_shift hold)      -0.002 (``res_data[17]`` late)
===========================  ============================  ============================

The largest excess of a view over the netlist stays +0.002 ns. The same cause had left the
block's ``res_ready`` hold 0.050 ns and ``wgt_valid`` 0.040 ns pessimistic in release 1.4,
within the bound. The smallest slack of the budget check stays 0.170 ns on the block and
0.154 ns on the derivative.

Extra DRC rules on the filled GDS
---------------------------------

The kit's extra rules had run only on the GDS of releases 1.1 and 1.2, before fill. ``make
check-drc-extra`` on release 1.4's filled block GDS (862 rules, main and extra) found no marker
in 107 minutes::

    PASS  drc          3 of 3 items passed, 6424 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The same run on release 1.4's filled derivative GDS did not finish. Three of its deck processes
(``extra0``, ``extra2`` and ``extra4``) ended on a SIGTERM that the cleanup of a killed layout run
of the derivative sent to every process naming the level's folder; the six parts that ended found
no marker, and the run failed, as it must. It is left to the release, on the new GDS of both
levels. The DRC configurations now describe the filled GDS; the density rules run from the
density configurations (``make check-density``).

Room for a metal-only change
----------------------------

The spare sites are chosen on a first global placement and kept as blockages in the timing-driven
one, as before. That placement is now covered again: cells it left beyond reach get sites of their
own, which become blockages, and the placement goes on from where it stands (``global_placement
-incremental``), until a round adds no site or after six rounds. A site whose nearest free spot
lies beyond reach of the cell that asked for it is not added, since it would cover nothing that
asked. The timing-driven rounds use a reach of 117 um, leaving 3 um for legalization and repair.
In the first round the combine scheduler's 20 worst endpoints of that placement get up to three
groups of their own at the centroids of their registers. Groups for the empty margins of the core
are left out: a point of the 50 um grid counts only with cells within one square of it on the
block (two on the derivative). A tile of the first placement gets a group for every 1,400 cells
(1,300 on the derivative), so that more of the groups come from the coverage pass.

Measured on the final DEF (``reports/spare_cells.rpt``):

========================  =========================  =========================  ==========================
Level and run             groups, spare cells        reach, worst / 99th        beyond 120 um
========================  =========================  =========================  ==========================
block, release 1.4 (L24)  187, 2,431 (1.97%)         122.0 / 99.4 um            -
block, L26                190, 2,470 (2.01%)         121.8 / 103.0 um           2
block, L27                188, 2,444 (1.98%)         117.0 / 101.2 um           0
derivative, release 1.4   260, 3,380 (1.85%)         142.0 / 104.7 um           -
derivative, D14           281, 3,653 (1.98%)         118.2 / 99.3 um            0
derivative, D15           259, 3,367 (1.83%)         145.1 / 99.0 um            12
========================  =========================  =========================  ==========================

L26 and D14 covered the whole 50 um grid and rounds at 120 um, and took the block over 2%. In D15
the one-square rule left the derivative's clock and repair buffers of the west strip, placed after
the groups, up to 145 um from a group, hence two squares there. The coverage rounds added 24
groups on the block and 23 on the derivative, most in the first round.

Estimates
---------

``make correlation`` compares the setup slack of the worst endpoints on the global routes with
that of the extracted routed layout. Release 1.4 missed the bounds (0.1 ns in the mean of the worst
20, 0.3 ns at the worst single endpoint) on the block, by the estimate and by the extraction, and
on the derivative by the estimate.

Cause. The lane 6 channel is not short of capacity in the global router's model: south of the
Metal2 strap column at x = 1656 to 1660 um both routers fill the same number of tracks a row
(Metal3 10 to 13 global, 12 to 15 detailed; Metal5 13 and 10 to 14). The difference is over the
SRAMs, where only Metal5 is free. The global router reaches Metal5 over a bank only at its ends, so
with the channel full it ran lane nets along the whole bank and back; the detailed router uses the
Metal5 strip just over the pin edge, reached with short jogs. Lane 6's bank top is 0.52 um above a
gcell boundary, so that strip falls in a gcell row inside the macro. On the block 59 nets were more
than 150 um longer globally than routed, the seven worst 778 to 819 um, among them ``_2970_``
(1,130 um global, 661 um routed, 280 fF estimated against 136 fF extracted).

Two changes were measured on the release 1.4 flow, each before adoption (worst 20 endpoints, mean
and worst single gap in ns, by the estimate and then by the extraction):

===================================================  ================================  ================================
Run                                                  block                             derivative
===================================================  ================================  ================================
release 1.4 flow (reproduced bit for bit)            +0.434 / +0.750; +0.204 / +0.389  +0.281 / +0.839; +0.025 / +0.257
same flow, another global-route seed                 +0.352 / +0.537; +0.151 / -0.293  +0.258 / +0.683; -0.119 / -0.405
no Metal5 global route in a gcell inside an SRAM     +0.327 / +0.506; +0.134 / +0.384  +0.293 / +1.058; -0.017 / -0.262
the same, and each layer scaled by its own factor    +0.311 / +0.577; -0.266 / -0.447  +0.383 / +0.885; +0.003 / +0.224
===================================================  ================================  ================================

The layer factors were fitted per level on the run of the third row (slow; block Metal2 1.016,
Metal3 1.191, Metal4 1.115, Metal5 1.032; derivative 1.066, 1.181, 1.193, 1.089). Keeping lane nets
off the SRAM gcells removed the block's Metal5 detours over the banks (42.8 mm of Metal5 global route
over the SRAMs before, none after; 2.1 mm routed) and improved the block's figures, but worsened the
derivative's worst single endpoint, made the router fall back to off-track Metal4 and Metal5 routes
on the block, and moved setup after routing within the noise of the seed (block +0.220 to +0.218 ns,
derivative +0.257 to +0.158 ns, where the seed alone moves it by 0.28 ns). The layer factors made
the block's estimate optimistic on its critical paths, and its setup after routing fell to
-0.136 ns. Neither change is adopted: the flow's global routing and its single factor of 1.150
stay. ``scripts/estimate_rules.py`` and ``make wire-estimate-fit`` now take and fit a factor for
each layer and level, and the flow's factors file gives the same rules copy as before, byte for
byte. The second lookup of ``scripts/correlation_paths.tcl`` now keeps to ``clk_core``: for an
endpoint also reached from ``clk_ring`` (``cfg_drop``) it had taken a path about 3 ns away.

On run L28, with this release's tree repair and routed repair and the flow's single factor,
``make correlation`` reads +0.261 ns in the mean of the worst 20 by the estimate and +0.454 ns at
its worst single endpoint (``g_lane[3].u_combiner_lane.product_i[14]``), and +0.021 and -0.378 ns
by the extraction (``g_lane[6].u_symbol_bank.u_sram.u_macro/A_ADDR[3]``, +0.404 ns by the
estimate and +0.026 ns extracted): the extraction's mean is met, the rest missed. On run D18 it
reads +0.388 and +0.634 ns by the estimate (``g_lane[3].u_combiner_lane.product_q[14]``) and
+0.104 and -0.443 ns by the extraction (``g_lane[7].u_symbol_bank.u_sram.u_macro/A_MEN``, +0.730
by the estimate and +0.287 ns extracted), so the derivative now misses the extraction's bounds as
well, which release 1.4 met (+0.025 and +0.257 ns). The largest gaps by the extraction are SRAM
control and address inputs, whose estimates read optimistic, and by the estimate the lane
products, whose estimates read pessimistic, as before.

What is left is a spread from net to net, not a bias: after the layer fit the ratio of extracted to
estimated capacitance still runs from 0.83 to 1.21 (10th to 90th percentile), and it grows with the
net (Metal4-heavy nets: median 1.10, but 1.22 for nets of 100 fF or more). Placement and repair
optimize against the estimate, so the extraction's worst paths collect the nets that it reads light
and the estimate's worst paths those that it reads heavy, and a factor only trades one list for the
other. A third attempt would fit the layer factors on the nets of the worst setup paths rather than
on every net of 10 fF or more, and give the repair on the global routes a setup margin of about that
spread (0.2 ns) in place of zero, which relied on the estimate reading pessimistic.

Mutants
-------

The block's control mutant 93 (``u_sram_bist.bist_active`` stuck at 0 as the condition that clears
the threshold unit's read tags) is not caught by a bench test in any run: all ten tests pass with
it, ``test=bist`` with seeds 2 to 9 as well. The mutant check proves it changes no output (its
proofs ``spread93`` and ``spread93_strict``), in the release run of release 1.4 and in ``make
function`` alike, so it counts as equivalent, not as caught. One function run of release 1.4 left it
standing; it ran beside a density run and the derivative's function run, and its mutant step took
479 s against 308 s in CI. Sampled every 0.5 s, the strict proof takes 27.1 s of processor time
against the 31 s that patience 3 allows (``spread93`` 25.9 s). The block's configuration now has
patience 4 (41 s, as the derivative's). No bench setting could make a test catch it, and the bench
stays unchanged.

The derivative's valid register of slice 2's CQI/PCI maximum tree, whose input is tied high and whose
output is unused, now has a proof like the two that exist: ``make prove-max-tree-valid`` ties the
copy's register high and leaves the original's free at power-up, and k-induction on the decoder
slice miter passes (533 s). Its bad input ties the HARQ-ACK tree's level 2 node 1 valid register
high, so that a codeword outside the mode can win, and a bounded search from registers at zero
finds the difference at cycle 11, when a mode 1 job ends with another ``res_decision``
(``prove-max-tree-valid-test``, 238 s). ``make prove-mutants`` ran all three proofs in 1,043 s, and
``make prove-mutants-test`` all three bad inputs in 239 s.

Spare and refill trials
-----------------------

``make spare-trial`` on the block's layout L27 took the worst setup path into the scheduler by
the flow's timing, ``weight_read`` to ``overrun2[36]`` (+0.369 ns), and put ``spare_54_buf_1``
in series on its last net, 72.6 um from the sink, the nearest free buffer of the 188 groups
searched. The logic net grew from 20.4 um to 92.1 um and the new net is 75.3 um. The endpoint then
read +0.072 ns without fill and +0.019 ns with the fill as ground (``signoff run --only timing``
on the trial's copies), so the trial passes its rule. It cost about 0.30 ns, less than the
0.45 ns that the release 1.4 trial's stages give for that distance. Its LVS, [frozen], DRC and
frozen-fill check were stopped unrun, to free the block's build folder for run L28, and belong to
the release. The release 1.4 trial failed (-0.058 and -0.067 ns, ``runs/release_1.4.rst``) and
stays a listed miss.

The three groups beside the scheduler stood at the centroids of its 20 worst endpoints of the
timing-driven placement, at (1196, 541), (1275, 514) and (1432, 461) um. The scheduler's registers
spread over about 1,200 um, and after the routed repair at 0.4 ns none of its endpoints is under
+0.35 ns (``reports/spare_cells.rpt``): the trial's sink stands 673 um from the nearest of them,
and ``job_incomplete``, the worst before the margin change, 55 um.

On a copy of release 1.4's derivative the same trial took ``u_finger_writer.wr_addr[7]`` to
``u_combine_scheduler.request_any[116]`` (+0.310 ns), ``spare_185_buf_1`` at 59.7 um, and read
+0.190 ns without fill and +0.156 ns with the fill as ground (its DRC and LVS not run). The refill
trial on the same copy moved ``spare_96_inv_1/A`` onto a net of slice 2 and left Metal3 at 35.1%
after the refill, against the deck's 35%.

On the derivative's run D18 the refill trial (``make LEVEL=hsdpcch4 refill-trial-layout``) moved
``spare_169_inv_1/A`` onto ``u_soft_hub._0052_``, 1.4 um from its driver, and refilled Metal1 to
Metal5. Its density after the refill, by ``scripts/layer_density.py``::

    layer       drawn%   fill%  global%   bounds%  window min% window max%
    Metal2       13.14   23.20    36.34 35.00-60.00        28.62       43.84
    Metal3       19.12   15.88    35.00 35.00-60.00        26.93       43.02
    Metal4       16.54   22.94    39.49 35.00-60.00        29.31       52.60

Metal3 stands at the minimum of M3.j, where the kit's deck, which was not run on the trial, decides
the last hundredth. The routed repair at 0.4 ns adds cells and wires, and the derivative's Metal3
stood at 35.12% in release 1.4. The lever is the keep-out of the fill beside the SRAMs, 2 um on
every edge of every layer that an SRAM draws, while the SRAMs' pins all stand on one long edge: a
narrower keep-out on the other three edges gives Metal1 to Metal4 more room without moving a
wire. It was not taken in these runs, so density and setup with the fill as ground on it are left
to the release, in the same run.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of ae8b3df, with an empty HOME and no other large run beside it
but a correlation run in its first minutes, passed in 41.4 minutes (2,482 s, against the 45 asked):
the function runs of both levels with the derivative's bench fault, the block's flow to GDS with
the fill (188 spare groups, as in L28), the early sign-off and the own checks with their bad
inputs, among them ``check-setup-target-test`` failing both bad reports, and the equivalence of
the final netlist with the RTL.

Left for the release
--------------------

These runs built and timed the layouts; they are not a release. Release 1.5 runs, from a clean
clone with an empty build folder and in the memory order of the README: ``signoff run --record``
where figures moved, ``make signoff SIGNOFF_FLAGS=--release`` on each level, ``make
check-density``, ``make check-drc-extra`` on each filled GDS, ``make handoff``, ``make
fill-capacitance`` and both trials on both levels, with the md5 checksums of each level's
``final.def`` and ``final.gds``. The derivative's Metal3 after a refill (35.00%) and the lever
above are judged there with density and setup with the fill as ground in the same run.

Two lessons of these runs for the release. A layout run that is killed must be stopped with all
its children before the next starts in the same folder: D17's fill read a grounded-fill SPEF that
D16's orphaned extraction wrote, and its first fill round read -2.79 ns. And no cleanup may name
a level's folder in a pattern that also matches other runs: the one after D16 stopped three deck
processes of the derivative's extra-rule DRC.
