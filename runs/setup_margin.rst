Setup margin for metal-only changes
===================================

Release 1.3 signed off both levels with little setup slack in func at the slow corner: the block
at +0.061 ns without fill and +0.075 ns with the fill as ground, the derivative at +0.100 and
+0.080 ns. A metal-only fix joins a spare gate into a path, and a gate of the smallest drive with
a few tens of micrometres of new wire takes about 0.25 ns at slow, so release 1.4 aims at +0.25 ns
on both levels, taken as the smaller of the slacks with and without the fill as ground. The
clock, uncertainty, derate, outline, SRAMs, port budgets, spare count and reach, the bench and
the reference model are unchanged.

Diagnosis on release 1.3
------------------------

``make setup-diagnosis`` on the release 1.3 build folders read the 100 worst setup endpoints of
each sign-off run (``sta.tsv``) and timed the 20 worst paths again on the final DEF with
sign-off's slow parasitics. That session came within 1.4 ps of sign-off's worst slack on all
four runs. Worst 100 endpoints, slack in ns (count, worst, median):

=================================  ===========================  ==================  ==================
Unit                               Launch point                 Without fill        Fill as ground
=================================  ===========================  ==================  ==================
block: ``u_combine_scheduler``     all                          59, +0.061, +0.377  41, +0.075, +0.306
                                   ``u_config_live.cfg_drop``   25, +0.061, +0.371  16, +0.075, +0.303
                                   ``u_finger_writer.wr_addr``  18, +0.189, +0.323  15, +0.179, +0.308
                                   ``bank_busy`` (own)          15, +0.242, +0.425  4, +0.266, +0.353
block: slice 1 correlators         ``ack_soft``, ``ack_words``  14, +0.347, +0.399  19, +0.190, +0.273
block: combiner lanes              capture registers            20, +0.327          22, +0.264
block: finger writer               ``head_beat``                3, +0.396, +0.403   4, +0.183, +0.200
derivative: scheduler              all                          89, +0.100, +0.245  77, +0.080, +0.204
                                   ``u_finger_writer.wr_addr``  78, +0.100, +0.247  63, +0.080, +0.205
derivative: lane 4 products        ``g_lane[4]`` capture        2, +0.150, +0.177   3, +0.089, +0.141
=================================  ===========================  ==================  ==================

The block's worst path, ``cfg_drop[83]`` to ``priority_mask[69]``, has 27 cells between its
registers: 17 logic cells take 3.51 ns, 3 buffers and 7 inverters 1.51 ns, and the wires
0.24 ns. Its launch register stands with the rest of the live copy about 800 um east of the
path's first gate, and the path runs 1,606 um along its cells. The derivative's worst,
``wr_addr[4]`` to ``cqi_stage[0]``, has 32 cells and 2,013 um. ``doc/setup_paths_1.3.png`` and
``doc/setup_paths_1.3_hsdpcch4.png`` show the scheduler's cells, its launch registers and the
ten worst paths over each floorplan.

Two readings qualify the plan. With the fill as ground the block's finger writer (+0.183 ns) and
slice 1's correlators (+0.190 ns) come within 0.12 ns of the scheduler, so the scheduler alone
could lift the grounded figure by about 0.11 ns. Fill as ground is not the worse case on every
path: it slows the clock tree by 0.15 to 0.18 ns, so the block's worst path gains 0.014 ns with
it while lane 4's product on the derivative loses 0.061 ns in the clock alone.

Changes
-------

=======  ============================================================  =====================
Section  Change                                                        Commit
=======  ============================================================  =====================
RTL      the scheduler's arbiters read requests registered a cycle     ff688b5
         ahead (``request_any``, ``request_one``), from the writer's
         next command, the next pending flags and the next bank-busy
         flag; the drops are applied at the register's output
layout   the soft-value hub held in the centre band on the block too   dc42c51
layout   spare sites chosen on a first global placement and kept as    dc42c51
         placement blockages in the timing-driven one; no clearance
         beside binding paths
layout   estimates from the kit's rules with the slow factor 1.150     dc42c51, bc3b90f
         of a fit to the extraction
layout   the routed repair in passes of repair, incremental routing,   dc42c51
         extraction and timing, stopping under 0.01 ns of gain or
         after three passes
layout   the live copy's ``cfg_drop``, ``cfg_mode`` and ``cfg_type``   dc42c51
         registers, read by the scheduler alone, moved to the
         centroid of their loads after global placement
fill     first round bands paths under 0.25 ns plus the first-round    dc42c51
         loss of release 1.3 (0.33 ns block, 0.54 ns derivative),
         second round paths left under 0.30 ns
=======  ============================================================  =====================

The scheduler
~~~~~~~~~~~~~

Posts from the finger writer reach the pick in the cycle they are made, so a registered
candidate mask would cost a cycle (review finding MR-3). The writer therefore gives the scheduler
its next command (``ev_next_valid``, ``ev_next_user``, ``ev_next_slot``, ``ev_next_post``, the
inputs of its own command registers), and the scheduler knows that ``bank_busy`` is set in the
next cycle exactly when it drives ``sym_read_next`` or ``sym_writeback_next`` now. From these,
the next pending flags (which already leave out this cycle's issue) and the next active bits it
registers the requests of the next cycle. ``cfg_drop`` is a register too, so it masks the
registered requests at their output, one gate before the arbiters. A granted user with neither an
acknowledgement nor a slot 1 request has a CQI/PCI request, so the CQI/PCI choice no longer reads
the masked slot 2 request.

``make prove-scheduler`` runs an induction of depth 2 over the writer and the scheduler with all
inputs free and the reset asserted in the first cycle. The scheduler's ``FORMAL`` assertions hold
each registered request equal to the request that the present pending flags and posts give, for
every user that is not dropped. It passed in 3 s. ``make prove-scheduler-test`` runs the same
assertions in a bounded search on a copy whose next posts lack the active mask, and found the
difference (exit 2) in 4 s. The locked bench passed at both levels: a lone HARQ-ACK takes 26
cycles and a lone CQI/PCI job 59, and the block clears its 128 CQI/PCI results in 2,085 cycles,
as in release 1.3 (the derivative in 1,073 as before, release run below). The scheduler gained
256 registers, and synthesis gave 103,619 cells (102,583 before) and 157,315 on the derivative
(156,617).

On its own (runs L22 and D10, the flow of release 1.3 with the new RTL) the change moved the
derivative from +0.100 to +0.182 ns without fill and from +0.080 to +0.107 ns with it, and did
not help the block (+0.039 and +0.020 ns by the flow's timing). The block's worst paths still
started at ``cfg_drop``, now through the drop mask into the arbiter, and their last gates were
single-drive cells driving 40 to 70 fF with slews up to 1 ns:

::

    u_config_live.cfg_drop[119]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   0.566  2.408
    u_combine_scheduler._12403_/Y (sg13g2_inv_2)                 0.325  2.732
    ...
    u_combine_scheduler._19425_/Y (sg13g2_a21oi_1)   48 fF        0.588  5.530
    u_combine_scheduler._20061_/Y (sg13g2_nor2b_1)   54 fF        0.818  6.348
    u_combine_scheduler._20063_/Y (sg13g2_a21oi_1)   39 fF        0.669  7.017
    u_combine_scheduler.request_any[64]$_DFF_PN0_/D               7.685  slack +0.039

The logic now starts at registers, and what was left was placement and repair, which the
layout changes address.

Layout
~~~~~~

The block's hub cells are now held in the 160 um gap of the centre band that the register
placement leaves between the slices (960 cells on the block, 1,040 on the derivative). In release
1.3 the global-route reading of the block's worst endpoint was off by up to 3.7 ns on hub nets
routed round the north inner tier (``runs/correlation.rst``); no hub endpoint is among the 150
worst of either reading in L24.

The estimate factors come from ``make wire-estimate-fit`` on run L22, the block before any
layout change: the global-route estimate of the routed netlist (9_grt) against the extraction
before the routed repair (10_drt), net by net over the nets of 10 fF or more. The fit on L24 and
D12 gives the same picture, and the slow factor leaves about 5% on the block:

==========  ======  ===============================  ===============  ======
Run         Corner  Kit's rules: median (10%, 90%,   Rules as the     Nets
                    least squares)                   flow scales
                                                     them: median
==========  ======  ===============================  ===============  ======
L22 (fit)   slow    1.150                            (factor 1.150)   37,282
L22 (fit)   fast    0.907                            (not applied)    31,428
L24         slow    1.096 (0.909, 1.320, 1.107)      0.953            37,627
L24         fast    0.864 (0.716, 1.036, 0.870)      0.752            31,452
D12         slow    1.137 (0.938, 1.377, 1.127)      0.989            54,594
D12         fast    0.900 (0.744, 1.083, 0.886)      0.783            45,253
==========  ======  ===============================  ===============  ======

The router takes one rules file for every corner (``tools/README.rst``), so the rules are scaled
by the slow factor of 1.150 and the fast corner's estimate is left 25% heavy. Hold is repaired on
the extraction after routing, and neither level's hold was short there.

The factor corrects the capacitance but not the slack. ``make correlation`` (global-route
reading of 9_grt against the extraction of 10_drt, same netlist, clk_core at slow) in L24 and
D12, with the flow's scaled rules and with the kit's rules read on the same layouts:

==========  ============  ============================  ============================
Run         Rules         Worst 20 by the estimate:     Worst 20 by the extraction:
                          mean, largest gap (ns)        mean, largest gap (ns)
==========  ============  ============================  ============================
L21 (1.3)   kit           +0.727, n/r                   -0.108, n/r
L24         scaled        +0.434, +0.750                +0.204, +0.389
L24         kit           +0.135, +0.408                -0.046, -0.244
D12         scaled        +0.281, +0.839                +0.025, +0.257
D12         kit           +0.037, -0.062                -0.345, -0.694
==========  ============  ============================  ============================

A positive gap is an estimate that reads worse than the extraction. On the derivative the factor
mends the endpoints that the extraction finds worst, the scheduler's long nets, which the kit's
rules read 0.35 ns optimistic, and makes those that the estimate finds worst read 0.28 ns
pessimistic. On the block the estimate was already pessimistic without the factor, on the
product paths of lane 6 (``product_i[11]`` to ``[15]``, gaps of 0.40 ns with the kit's rules and
0.75 ns with the factor) whose global routes still leave the south channel. One factor for all
nets cannot meet both bounds, and the target of 0.1 ns in the mean and 0.3 ns at one endpoint is
met only by the derivative's extracted worst 20 with the factor (and by its estimated worst 20
without it). It stays open.

The spare sites are chosen on a first, timing-driven global placement of the same stage and
kept as placement blockages in the placement that is kept. The groups then go into the sites
after scan stitching, and the derivative's clearance beside binding paths is gone. Distance from
a logic cell to the centre of its nearest group (``reports/spare_cells.rpt``):

==============  ======  ===================  =====  ===========  ==================
Run             Groups  Spare cells          Worst  99th pct.    Cells beyond 100 um
==============  ======  ===================  =====  ===========  ==================
L21 (1.3)       187     2,431, 2.00%         120.7  95.5         446 of 119,067
L24             187     2,431, 1.97%         122.0  99.4         1,096 of 121,131
D9 (1.3)        275     3,575, 1.97%         224    157          n/r
D12             260     3,380, 1.85%         142.0  104.7        3,099 of 179,801
==============  ======  ===================  =====  ===========  ==================

The derivative's reach is within 5 um of the plan's 100 um at the 99th percentile, and its
farthest cell (``u_combine_scheduler.priority_mask[112]``) is 142 um from a group, since the
scheduler's cells moved after the first placement that the coverage pass read.

The routed repair now runs in passes (``reports/10_eco_passes.rpt``), each judged on the
extraction of the layout it rerouted:

=====  ===========================  ===========================  ===================
Run    Before (10_drt)              Pass 1                       Pass 2
=====  ===========================  ===========================  ===================
L24    setup +0.220, hold -0.197    +0.303, +0.111 (448 cells)   +0.303, +0.111 (43)
D12    setup +0.257, hold +0.006    +0.310, +0.110 (372 cells)   +0.310, +0.110 (47)
=====  ===========================  ===========================  ===================

Setup at slow, hold at fast, ns; the cells are those that the pass changed. On both levels the
second pass gained nothing, so the loop stopped and kept pass 1. In run L21 the single repair
read +0.228 ns on the extraction before its own changes and the rerouted layout +0.059 ns; pass 1
of L24 is read on its own rerouted layout.

Moving the live copy's scheduler registers to their loads (640 registers on each level) took the
``cfg_drop`` launch points out of the block's worst paths: in L24 the worst without fill are
slice 0's correlators (+0.303 ns) and the scheduler's ``job_overrun`` and ``pick_slot`` (+0.323
and +0.325 ns). The hub region, the sites, the factor and the register move were measured
together: L23, which had all but the move, was extracted with a damaged rules file (below).

Fill
~~~~

The first round now bands the nets of every path under the target plus release 1.3's loss of the
first round (0.33 ns on the block, 0.54 ns on the derivative), and the second round those left
under 0.30 ns. To measure the change alone, the fill stage and the timing after it were run again
on the routed layouts of L24 and D12 with release 1.3's thresholds (0.30 ns and 0.15 ns), in a
worktree of bc3b90f with the two settings changed and a copy of the build folders. Setup in func
at slow with the fill as ground, by the flow's timing on sign-off's extraction rules:

===========  =====================  =====================  =====================  ===============
Level        Round 1 bands          After round 1          After round 2          Release 1.3's
             (endpoints, nets)                                                    thresholds
===========  =====================  =====================  =====================  ===============
block        5, 127 nets            +0.104                 +0.263 (21 endpoints,  +0.156
                                                           301 more nets)
derivative   240, 959 nets          +0.212                 +0.268 (8 endpoints,   +0.166
                                                           51 more nets)
===========  =====================  =====================  =====================  ===============

With release 1.3's thresholds the derivative's first round read -0.140 ns, and its second round,
which banded only the 10 endpoints under 0.15 ns, ended at +0.166 ns. The new thresholds gained
0.107 ns on the block and 0.102 ns on the derivative. Without fill both layouts read the same as
before fill (+0.303 and +0.310 ns), since the stage changes no signal wire.

Run L23
~~~~~~~

L23 and D11 ran the layout changes of dc42c51 without the register move. While they ran, ``make
correlation ESTIMATE_RULES=<the platform's rules>`` was used to read an older layout with the
kit's own rules. The variable also named the target of the rule that writes the scaled copy, so
make wrote the scaled rules through the platform's link onto its rules file, once in that run
and once more later (all capacitance 1.3225 times the kit's). Every extraction of L23 and D11
after 10_drt used those rules, so their figures (+0.239 and +0.222 ns without fill) are not kept.
The file then differed from the kit's copy of the same rules (``libs.tech/librelane/openrcx``) by
that factor on each of its 1,016 capacitance rows and nowhere else, and was restored from it; bc3b90f gave the copy a make variable of its own (``ESTIMATE_COPY``) and made
``scripts/estimate_rules.py`` refuse to write onto its input or through a link. L24 and D12 were
built from an empty folder after the restore. Sign-off reads the kit's copy, not the platform's,
and was not affected.

Results
-------

Setup in func at the slow corner, ns. Release 1.3 and release 1.4 are the sign-off runs (the
main run without fill and ``make check-fill-timing`` with the fill as ground); L22, D10 and the
fill rows are the flow's timing of the final layout on the same extraction rules, which read
within a few picoseconds of sign-off (L24: +0.303 and +0.263 ns in the flow against +0.303 and
+0.255 ns at sign-off).

=======================================  ===================  ===================
Step                                     ``hsdpcch``          ``hsdpcch4``
                                         without / with fill  without / with fill
=======================================  ===================  ===================
release 1.3 (sign-off)                   +0.061 / +0.075      +0.100 / +0.080
RTL change alone (L22, D10)              +0.039 / +0.020      +0.182 / +0.107
all changes, release 1.3's fill bands    +0.303 / +0.156      +0.310 / +0.166
all changes (L24, D12, flow)             +0.303 / +0.263      +0.310 / +0.268
release 1.4 (sign-off)                   +0.303 / +0.255      +0.309 / +0.267
=======================================  ===================  ===================

Taken step by step, the RTL change gained 0.08 ns without fill on the derivative and nothing on
the block, the layout changes took the block from +0.039 to +0.303 ns and the derivative from
+0.182 to +0.310 ns without fill, and the fill bands then gained about 0.10 ns with the fill as
ground on both. The steps are not independent: the layout changes were measured only on top of
the RTL change, and the fill bands only on top of both.

What binds now (``make setup-diagnosis`` on the release runs): on the block, slice 0's HARQ-ACK
correlators (``correlation[12]`` and ``[13]``, from ``ack_soft``) without fill at +0.303 ns,
with the scheduler's ``pick_user`` to ``job_overrun`` and ``wr_addr`` to ``pick_slot`` next at
+0.322 and +0.326 ns; with the fill as ground the finger writer's input path from ``fin_valid``
(+0.255 ns) and the same correlators (+0.263 ns). On the derivative the scheduler binds without fill (``wr_addr`` to the pick, +0.309 ns) and the soft-value hub with the fill as ground (from slice 1's ``buffer_full``, +0.267 ns). ``doc/setup_paths.png`` shows the
block's ten worst paths of the release without fill, with the live copy's registers now among
the scheduler's cells.

The margin against a spare gate is shown by ``make spare-trial`` (``runs/release_1.4.rst``).

Not done
--------

* The correlation bounds (0.1 ns in the mean, 0.3 ns at one endpoint of the worst 20) are met
  only by the derivative's extracted worst 20; one capacitance factor cannot serve both the
  block's lane 6 products and the derivative's scheduler nets.
* The fast corner keeps the kit's nominal estimate times the slow factor, 25% heavy, since the
  router takes one rules file.
* The layout changes were not measured one at a time: with L23 lost, the hub region, the spare
  sites, the factor, the repair passes and the register move were judged together.
* The derivative's spare reach is 142 um at worst (104.7 um at the 99th percentile).
