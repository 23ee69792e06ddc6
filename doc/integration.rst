HS-DPCCH detector integration
=============================

``hsdpcch`` is the HS-DPCCH detector of the NodeB uplink baseband, hardened in IHP SG13G2 as
one flat block with two decoder slices and twelve SRAM macros. Its finger, weight and result
ports run in ``clk_core`` (153.6 MHz) and its configuration ring in ``clk_ring`` (20 MHz). The
supply enters through the block's TopMetal1 straps, and the chip may route over the block on
TopMetal2 only. The function is specified in *HS-DPCCH detector block specification*, and the
ports, handshakes and configuration fields in *HS-DPCCH detector ports and registers*.

Release 1.5 is built from commit 0cc0120. Figures taken from the layout are those of run L29 in
``build/hsdpcch`` and, for the four-slice derivative, of run D20 in ``build/hsdpcch4``, which is
D19's routed layout with its fill drawn again by commit ace3290. Both are signed off by the
release runs of release 1.5 (``runs/release_1.5.rst``). A figure of an older run that was not measured again names that run. In L29 the routed
block meets setup by 0.413 ns at the slow corner (1.08 V, 125 C) and hold by 0.107 ns at the fast
corner (1.32 V, -40 C) in functional mode, on extracted parasitics with 5% OCV, and the router
left no violation.

Outline and pins
----------------

The block is 2,815.20 x 1,769.04 um (4.980 mm2), with its origin at the lower left corner. The
core of 2,795.04 x 1,746.36 um starts at (10.08, 11.34) um, and the margin around it holds the
pins. Signal pins lie on the west, east and south edges, and none on the north edge. Positions
are pin centres in the block's coordinates. Every west and east pin lies on a multiple of
0.42 um in y, and every south pin on a multiple of 0.48 um in x. On the west and east edges a
bus runs from its highest bit at the lowest position to bit 0 at the highest, and on the south
edge the scan buses run from bit 0 at the west end. The LEF carries the antenna data of every
signal pin. The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps of section Power grid.

West edge
~~~~~~~~~

The 107 west pins are Metal3 rectangles of 0.72 x 0.20 um at x = 0, at a pitch of 1.68 um from
y = 796.32 um to 974.40 um.

===================  ====================
Pins                 y (um)
===================  ====================
``wgt_data[63:0]``   796.32 to 902.16
``wgt_addr[7:0]``    903.84 to 915.60
``wgt_ready``        917.28
``wgt_valid``        918.96
``fin_q[7:0]``       920.64 to 932.40
``fin_i[7:0]``       934.08 to 945.84
``fin_last``         947.52
``fin_symbol[4:0]``  949.20 to 955.92
``fin_finger[1:0]``  957.60 to 959.28
``fin_user[6:0]``    960.96 to 971.04
``fin_ready``        972.72
``fin_valid``        974.40
===================  ====================

East edge
~~~~~~~~~

The 34 east pins are Metal3 rectangles of 0.72 x 0.20 um against x = 2,815.20 um, at a pitch of
1.68 um from y = 857.64 um to 913.08 um.

===================  ====================
Pins                 y (um)
===================  ====================
``res_data[31:0]``   857.64 to 909.72
``res_ready``        911.40
``res_valid``        913.08
===================  ====================

South edge
~~~~~~~~~~

The south pins are rectangles of 0.20 x 0.72 um at y = 0. All but ``clk_core`` are on Metal2,
28 pins at a pitch of 3.84 um from x = 30.24 um to 133.92 um, below the west strip of the core.
``clk_core`` is on Metal4, apart from the others.

===================  ====================  ==========
Pins                 x (um)                Layer
===================  ====================  ==========
``rst_core_n``       30.24                 Metal2
``rst_ring_n``       34.08                 Metal2
``clk_ring``         37.92                 Metal2
``ring_data_in``     41.76                 Metal2
``ring_shift``       45.60                 Metal2
``ring_update``      49.44                 Metal2
``ring_data_out``    53.28                 Metal2
``scan_mode``        57.12                 Metal2
``scan_en``          60.96                 Metal2
``scan_in[0:7]``     64.80 to 91.68        Metal2
``scan_out[0:7]``    95.52 to 122.40       Metal2
``bist_start``       126.24                Metal2
``bist_done``        130.08                Metal2
``bist_fail``        133.92                Metal2
``clk_core``         1,054.56              Metal4
===================  ====================  ==========

Clocks
------

==========  ===================  ====================================
Clock       Frequency            Drives
==========  ===================  ====================================
clk_core    153.6 MHz (6.51 ns)  all logic except the ring, all SRAMs
clk_ring    20 MHz (50 ns)       the configuration ring
==========  ===================  ====================================

The two clocks are asynchronous to each other, and the block synchronizes every crossing
itself. The block was timed with 0.2 ns of setup and 0.05 ns of hold uncertainty on both.
``clk_core`` enters through the 40 um gap between the weight bank and symbol bank 6 in the south
outer tier of SRAMs, so that the block's tree starts in the centre band.

The insertion delay of the block is the mean clock arrival at its registers, counted from the
clock pin on the routed layout with each corner's parasitics. These are the figures of
``hsdpcch_slow_latency.txt`` and ``hsdpcch_fast_latency.txt`` in ``build/hsdpcch/handoff``:

==========  ===========  ===========
Clock       Slow         Fast
==========  ===========  ===========
clk_core    1.728 ns     0.763 ns
clk_ring    1.210 ns     0.553 ns
==========  ===========  ===========

The chip's clock tree must take each clock pin as one sink whose insertion delay is the mean
arrival above, so that the block's registers see the clock edge together with the chip
registers that exchange data with them. The port budgets assume this alignment, and every
skew that the chip leaves between those registers and the block's mean arrival is taken out of
them. The clk_core figure differs by 0.965 ns between the corners, so the chip's branch to the
pin should scale between corners as a tree of the kit's buffers does, and any remaining
mismatch at either corner also comes out of the budgets. The ring's budgets leave clk_ring far
more room.

The twelve SRAM clock pins hang on a branch of their own, with four delay buffers at its root,
which reaches them ahead of the registers so that the read data reach the capture flops in
time. After the tree, on placement parasitics, the branch leads the mean register arrival by
0.398 ns at slow (0.370 to 0.414 ns over the macros) and 0.160 ns at fast (0.138 to 0.171 ns).
The lead is part of the block's own timing, and the chip's tree must not balance against it.
In the final timing with the OCV derate, the clk_core arrival spreads from 0.560 ns at the
earliest SRAM clock pin (fast corner) to 2.038 ns at the latest register (slow corner). The
timing views carry only an earliest and a latest arrival, and neither is the figure to balance
to.

Resets
------

Both resets are asynchronous and active low. Each is asserted at once and released through a
two-flop synchronizer in its own domain. The chip may therefore drive them from any domain,
and they have no port budget. At power-up both are asserted, each for at least its minimum time.

==================  ==============================  ==========================================
Reset               Minimum low time                Clears
==================  ==============================  ==========================================
``rst_core_n``      16 clk_core cycles (105 ns),    all core state, pending work, the result
                    with clk_core running           FIFO and the live configuration (every
                                                    user disabled, scales 0)
``rst_ring_n``      4 clk_ring cycles (200 ns),     the ring, the update toggle and the edge
                    with clk_ring running           register
==================  ==============================  ==========================================

After ``rst_core_n`` is released, the block writes the start word into its 256 context words,
one a cycle. ``fin_ready`` and ``wgt_ready`` stay low until this sweep ends, and rise together
262 clk_core cycles after the first clk_core edge that samples the release.

A core reset alone leaves the content of the ring in place but clears the live configuration.
The host then raises ``ring_update`` again, without shifting, to restore the users. A ring reset
alone clears the ring and never changes the live configuration, and the decisions of the
configured users and all core traffic go on unchanged. The host must then shift the whole ring
again before its next ``ring_update``, since an update of the cleared ring disables every
user. An update whose rising edge falls in either reset is lost, and one in flight when a reset
is asserted is either copied whole or lost, at the clk_core edges that *HS-DPCCH detector ports
and registers*, section Resets, gives. The core then makes no copy of the ring until three
clk_core cycles after both resets have passed their synchronizers. A lost update must be issued
again.

Configuration ring
------------------

The ring is a 1296-bit shift register R in clk_ring. At a clk_ring edge with ``ring_shift``
high, R takes ``{ring_data_in, R[1295:1]}``, and ``ring_data_out`` shows R[0], so the old
content leaves as the new enters. The field layout of R is given in *HS-DPCCH detector ports
and registers*, section Configuration ring. A rising edge of ``ring_update``, sampled by
clk_ring, copies the whole of R into the live configuration in clk_core, in one cycle, at most
25.83 ns after the clk_ring edge that samples it, both edges taken at the block's clock pins and
both clock trees at the same corner.

A full load takes 64.8 us. The ring pins have the ring's port budget (section Hand-off
views).

The host keeps to these rules:

* It shifts the whole ring, user 0's enable first and ``cqi_scale[7]`` last.
* It keeps ``ring_shift`` low at the clk_ring edge that samples the rise of ``ring_update``
  and at the two edges after it, so that the ring holds still while the core copies it.
* To apply a new offset, codebook mode or CQI type from a whole sub-frame on, it clears the
  user's enable in one update and writes the new fields with the enable in a later one.
* After a ring reset it shifts from the fourth clk_ring edge after the release on, and keeps
  ``ring_update`` low up to and including that edge. It shifts the whole ring before the next
  update.
* After a core reset it issues ``ring_update`` without shifting, once both resets are released
  and ``fin_ready`` has risen.
* It issues again every update that a reset has lost.

Power grid
----------

The grid has no TopMetal2. Signals use Metal1 to Metal5, and the grid uses Metal1, Metal5 and
TopMetal1:

===========  ===========================  ====================================================
Layer        Shapes                       Size and place
===========  ===========================  ====================================================
Metal1       rails along every row        0.44 um wide, rows 3.78 um apart
Metal5       horizontal straps across     2.0 um wide, VDD and VSS 2.0 um apart, pairs at
             each SRAM, 2 um halo         65.0 um pitch from 12.0 um (R0) or 30.0 um (MX) of
                                          the macro, joined to the macro's Metal4 supply pins
                                          and to TopMetal1
TopMetal1    vertical straps across the   2.4 um wide, 4.0 um apart, 90.24 um pitch for each
             core, the supply pins        net, 31 straps a net
===========  ===========================  ====================================================

The first ``VSS`` strap is centred 20.0 um from the west core edge, at x = 30.08 um, and the
others follow every 90.24 um up to 2,737.28 um. Each ``VDD`` strap lies 6.40 um east of its
``VSS`` strap, from x = 36.48 um to 2,743.68 um. The straps run from y = 11.12 um to
1,757.92 um.

The limits are a static drop of 3% per rail at slow (32 mV at 1.08 V) and the DC current
density of the technology LEF. The block is budgeted at 300 mW (278 mA at 1.08 V).

The IR and current figures assume that the chip feeds the block from horizontal TopMetal2
straps, a ``VDD`` and a ``VSS`` strap 10 um wide with 15 um between their centres, in pairs at
a pitch of 150 um. The first ``VDD`` strap is centred 75 um above the block's lower edge, so the
``VDD`` straps lie at y = 75 to 1,725 um and the ``VSS`` straps at 90 to 1,740 um, twelve pairs
over the block. Each chip strap joins the block's straps of its own net through TopVia2 where it
crosses them, at 372 points a net. ``make grid-feed-points`` writes these points from the routed
DEF, and ``make check-grid-feed`` feeds each net at them alone and judges every grid segment
and the drop of each rail. A finer pitch only lowers the drop.

At the budget a chip strap collects 24 mA from its band of the core (160 mA allowed at 10 um),
and fed at both the block's west and east edges it drops about 12 mV to the middle of the
block. The block takes half of each rail's 3% limit, 1.5% or 16 mV at 1.08 V, from the
crossings down to the cells, and leaves the other half, within which those 12 mV lie, to the
chip.
A block strap collects 9 mA (36 mA allowed). Fed at its two ends alone it would drop about
17 mV at its middle. Between crossings it drops about 0.13 mV, so with the chip's feed the
block's drop lies in its Metal1 rails and vias. A macro draws at most 9 mA, shared by at least
two Metal5 pairs.

On the layout of run L29, the release run measured 75.6 mW on the testbench's workload at the
typical corner (1.2 V, 25 C), of which 6.3 mW in the SRAMs and 20.0 mW in the clock network. At
that power, with the segment currents of the feed at the crossings:

=====================================  ====================  ====================
Figure                                 ``VDD``               ``VSS``
=====================================  ====================  ====================
worst drop, fed at the 372 crossings   1.68 mV (0.140%)      1.01 mV (0.084%)
worst drop, fed along the straps       1.62 mV (0.135%)      0.99 mV (0.082%)
worst Metal1 rail segment              0.135 of the limit    0.136 of the limit
worst via, Via1 to TopVia1             0.022 of the limit    0.022 of the limit
worst Metal5 segment                   0.005 of the limit    0.005 of the limit
worst TopMetal1 segment                0.008 of the limit    0.009 of the limit
=====================================  ====================  ====================

The drop scales with power, so at the 300 mW budget it stays near 0.6%, within the block's
share. Glitch power is not counted.

Routing over the block
----------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, and the GDS of L29 holds no
TopMetal2 shape (the script of ``make check-topmetal2``). The chip may route over the block on
TopMetal2 only. It reaches the signal pins at the edges and the supply straps through TopVia2,
and places no TopVia2 on the block except onto a supply strap of the same net.

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines where at least one of them is
wider than 5 um and they run side by side for more than 50 um. It holds for every TopMetal2
line over the block, signal wires, power straps and rings alike. The feed pairs of 10 um straps
at 15 um centres leave exactly these 5 um, and a chip wire that runs beside a feed strap must
keep 5 um from it as well. The kit's deck checks TM2.bR only among its recommended rules, which
the chip's DRC run must therefore include. TopMetal2 density is judged over the whole chip (25
to 70%, TM2.c and TM2.d). The block has none of its own, and the feed pairs cover 13% of its
area. Routing and fill over the block or elsewhere in the chip must make up the rest.

Metal fill and density
----------------------

The block is handed over filled on Metal1 to Metal5 and TopMetal1, and on the block level also on
Activ. It draws no GatPoly fill and no TopMetal2 at all. The fill is the flow's own stage
(*HS-DPCCH detector block specification*, section Metal fill and density); its shapes are in the
DEF's FILLS section and in the GDS on each layer's fill datatype (22), in the top cell. The
Activ fill is in the GDS only, in the strips between the SRAMs' halos and the standard-cell rows.
The fill lies inside the core, but for Metal3 on the derivative, whose fill also covers the pin
margins from 1 um inside the outline and keeps 2 um from each Metal3 pin. The abstract obstructs
every layer over the whole outline, so the chip's wires keep their space to the edge either way.

===========  =======  ===================  ===================  ===================
Layer        GDS      ``hsdpcch`` shapes   ``hsdpcch4`` shapes  kit's global bounds
===========  =======  ===================  ===================  ===================
Activ        1/22     3,156                none                 35 to 55% (AFil.g,
                                                                AFil.g1)
Metal1       8/22     85,176               113,834              35 to 60% (M1.j, M1.k)
Metal2       10/22    190,760              259,362              35 to 60%
Metal3       30/22    108,941              148,001              35 to 60%
Metal4       50/22    148,076              189,851              35 to 60%
Metal5       67/22    184,087              261,826              35 to 60%
TopMetal1    126/22   17,641               26,530               25 to 70% (TM1.c,
                                                                TM1.d)
===========  =======  ===================  ===================  ===================

The densities before and after fill, beside the kit's bounds, are in the README. Every density
rule of Activ, GatPoly, Metal1 to Metal5 and TopMetal1, global and in windows, passes on L29
(``make check-density``), and so does every one on the derivative's layout D20. TopMetal2 is at 0%, so the kit's TM2.c (25% at
least over the chip) fails on the block alone; it is the chip's to meet, with its straps, routing
and fill (section Routing over the block).

The chip keeps its own fill off the block with the kit's no-fill layers, one rectangle over the
block's outline on each of Metal1 to Metal5 and TopMetal1, datatype 23 (8/23, 10/23, 30/23, 50/23,
67/23, 126/23). It must use neither NoMetFiller, which also stops the TopMetal2 fill that the chip
needs over the block, nor a GatPoly no-fill shape, which the kit limits to 400 x 400 um (GFil.i)
and the outline far exceeds. ``make chip-fill-demo`` showed it on release 1.3's GDS: a test top
places the block's GDS inside a seal ring from the kit's generator, with those no-fill shapes, and
the kit's fill script then puts no shape inside the outline on Metal1 to Metal5 or TopMetal1, and
TopMetal2 fill over it. Without the no-fill shapes, the same run puts chip fill inside the outline
on those layers. The kit's Activ and GatPoly fill step was not run in the demonstration (it is slow
on a die of this size), so whether the chip's Activ fill enters the free strips beside the block's
SRAMs is not shown. A chip that runs that step can also draw the kit's Activ no-fill layer (1/23)
over the outline; the kit's DRC deck checks no size limit on it, as it does on GatPoly's (GFil.i).

Timing with the fill in place is signed off on a copy of the final DEF in which the fill is
special wiring of the ground net, since sign-off's extraction leaves a DEF's fill out
(``signoff/pending``, row ``fill-extraction``). Its SPEF files are handed over beside those of
the layout without fill (section Hand-off views). Setup and hold both bind with the fill on both
levels. With the fill as ground, ``make check-fill-timing`` reads on L29 a setup slack of 0.265 ns
at slow and a hold slack of 0.072 ns at fast, and on D20 0.305 ns and 0.085 ns.

Scan
----

==========  =============  ===========  ====================================
Mode        ``scan_mode``  ``scan_en``  Clocks
==========  =============  ===========  ====================================
func        0              0            functional rates
shift       1              1            both 40 ns (25 MHz)
==========  =============  ===========  ====================================

In functional use the chip holds both pins at 0. ``scan_mode`` = 1 holds both synchronized
resets inactive and forces every SRAM enable off, so shifting writes no memory and the reset
pins may stay low while the chains shift. ``scan_en`` selects the scan input of every flop and
opens every clock gate. Inside the block ``scan_en`` reaches every flop and clock gate within
20 ns of its pin, half the shift period, and ``scan_mode`` is untimed, since it is held for the
whole test. The hand-off constraints time these two modes only. Capture with ``scan_mode`` = 1
and ``scan_en`` = 0 is not constrained.

The eight chains hold all 18,179 flops:

================  ==========  ==========  ==================================
Chain n           Clock       Registers   Ports
================  ==========  ==========  ==================================
0                 clk_ring    1,302       ``scan_in[n]``, ``scan_out[n]``
1 to 7            clk_core    2,411       ``scan_in[n]``, ``scan_out[n]``
================  ==========  ==========  ==================================

Chain 0 holds every clk_ring flop, so no chain crosses between the clocks and none needs a
lockup latch. A full load takes as many shift cycles as the longest chain has registers
(96.44 us). Each chain ends on a register with an asynchronous reset that is not the first
stage of a synchronizer, so every ``scan_out`` bit is known after reset. The order of the flops in each
chain is the stitching record ``build/hsdpcch/scan_chains.txt``, and
``build/hsdpcch/reports/scan_chains.rpt`` summarizes it.

In shift mode at 40 ns, the release run measured a setup slack of 1.887 ns at the slow corner
and a hold slack of 0.107 ns at the fast corner.

BIST
----

The BIST tests the twelve SRAMs with March C- through their functional pins, in functional
mode at the clk_core rate:

#. The host raises ``bist_start``. A rising edge, sampled by clk_core, starts the BIST. It is
   ignored while a BIST or the start-up sweep runs, and ``bist_start`` held high through the
   release of ``rst_core_n`` starts nothing.
#. ``bist_done`` falls. All work in flight is discarded, and ``fin_ready``, ``wgt_ready`` and
   ``res_valid`` stay low.
#. The macros run ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` in
   parallel with all-zero and all-one words, and the start-up sweep follows.
#. ``bist_done`` rises 2,823 clk_core cycles (18.4 us) after the start, and ``bist_fail`` is 1
   if any read differed from its expected word. Both hold until the next rising edge of
   ``bist_start`` or a core reset. A core reset during the BIST ends it.

After a BIST every symbol and weight word is zero. The weights, and the symbols of any slot in
progress, must be written again, and users become active again at their next position 0 beat.
The ``bist_*`` pins take the west edge's port budget.

Hand-off views
--------------

``make handoff`` copies the views into ``build/hsdpcch/handoff``, writes ``manifest.txt`` with
the md5 sum of each, and checks them by reading them as a top would. A later run of the flow
leaves the folder whole until the target is made again.

======================  ==============================  ============================================
View                    File                            Check
======================  ==============================  ============================================
layout                  ``final.gds``, with the metal   one top cell, of the LEF's name and outline
                        fill (section Metal fill and
                        density)
abstract                ``final.lef``                   170 signal pins, equal to the netlist's
                                                        ports in name and direction, each on its
                                                        edge, and both supply pins
netlist                 ``final.v``                     125,490 instances, read with the func
                                                        constraints and slow parasitics and with the
                                                        shift constraints and fast parasitics,
                                                        every driver with a load annotated
Liberty, slow           ``hsdpcch_slow.lib``            in a top against the port budgets
Liberty, fast           ``hsdpcch_fast.lib``            as the slow view
SPEF, slow and fast     ``final_slow.spef``,            read with the netlist
                        ``final_fast.spef``
SPEF with the fill as   ``final_grounded_slow.spef``,   read with the netlist and each mode's
ground, slow and fast   ``final_grounded_fast.spef``    constraints, as the SPEF without fill
SDC, func and shift     ``hsdpcch_func.sdc``,           read with the netlist
                        ``hsdpcch_shift.sdc``
mean clock arrival      ``hsdpcch_slow_latency.txt``,   used by the budget check
                        ``hsdpcch_fast_latency.txt``
slice placement         ``register_place.tcl``          not run, a copy of the flow's script
displacement            ``displacement_routed.rpt``     6,729 of the 6,730 placed pipeline
                                                        registers (99.99%) within two rows and
                                                        20 um of their sites, against 95%
spare cells             ``spare_cells.txt``             not read, the list of spare cells of the
                                                        final database
======================  ==============================  ============================================

The slice placement script puts the capture, lane and transform registers at their sites
before global placement, and is needed only to place the block again from its netlist. The
routed displacement report is the result it reached in L29.

The budget check builds a bare top with one port for each pin, reads one corner's Liberty view,
and propagates each clock through bare wires to the block's clock pin. The port budgets are
2.9 ns outside the block on the west edge and for the ``bist_*`` and ``scan_*`` pins, 3.25 ns on
the east edge and 20 ns for the ring, each way. A budget is counted from the mean clock arrival
at the block's registers. An input's data reach the pin the budget after that arrival, and an
output leaves the budget before the next edge for the path outside. The minimum is 0.1 ns for
inputs and 0 for outputs, and the uncertainty is that of the block's timing. Inputs are driven
by ``sg13g2_buf_4``, and outputs carry 10 fF (20 fF on ``res_*``). The block's instance carries
the chip's derate (Timing view corners and derate). The smallest slack of each group on the
layout of run L29, from ``build/hsdpcch/reports/handoff_check.rpt`` of ``make handoff``:

==========  ===========================  ===========================
Group       Slow                         Fast
==========  ===========================  ===========================
``fin_*``   0.559 ns, ``fin_valid``      0.215 ns, ``fin_ready``
            hold                         early
``wgt_*``   0.488 ns, ``wgt_data[17]``   0.200 ns, ``wgt_ready``
            hold                         early
``res_*``   0.523 ns, ``res_data[24]``   0.177 ns, ``res_data[24]``
            early                        early
``ring_*``  0.367 ns, ``ring_update``    0.176 ns, ``ring_update``
            hold                         hold
``bist_*``  0.745 ns, ``bist_start``     0.327 ns, ``bist_start``
            hold                         hold
``scan_*``  0.303 ns, ``scan_in[0]``     0.127 ns, ``scan_out[0]``
            hold                         early
==========  ===========================  ===========================

All 164 budgeted pins pass at both corners. ``scan_en`` and ``scan_mode`` are held by the
functional constraints, and the two clocks and two resets have no budget.

Timing view corners and derate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view holds one corner and was written in a session of its own. The kit has no
SRAM model at -40 C, so the fast view's SRAM arcs come from its -55 C model. The header's
nominal conditions are those of the standard cells, and its ``comment`` names both:

==========================  ======================  ======================
View                        Standard cells          SRAM arcs
==========================  ======================  ======================
``hsdpcch_slow.lib``        1.08 V, 125 C           1.08 V, 125 C
``hsdpcch_fast.lib``        1.32 V, -40 C           1.32 V, -55 C
==========================  ======================  ======================

The block was closed with an OCV derate of 1.05 on late and 0.95 on early cell and net delays,
in both modes and at both corners. The view writer times the paths behind each input's setup and
hold arcs with that derate, and leaves it out of the clock-to-output arcs. The chip must derate
the block's delay arcs by the same factors: in OpenSTA, ``set_timing_derate -late -cell_delay
1.05`` and ``set_timing_derate -early -cell_delay 0.95`` on the block's instance, which covers the
block's internal wires as well, since a view's arcs include them. The timer applies a cell-delay
derate to delay arcs and not to setup and hold arcs, so each arc then carries the derate once. A
derate on timing checks (``-cell_check``) must not be put on the block. Clock arrival at the
block's pin, the chip's own wires and the uncertainty come on top, as for any cell.

The hand-off check times each view so derated in its top, and times the flat netlist with the
block's own constraints and the same corner's parasitics under the same clocks, port delays,
drivers and loads. Each budgeted pin's setup, hold, late and early slack must agree: the view's
may exceed the netlist's by at most 0.010 ns and fall short of it by at most 0.050 ns. The
results of ``make handoff`` (``agree_slow.rpt`` and ``agree_fast.rpt`` in the check folder),
with the largest difference of each kind, view minus netlist:

======  ===========================  ===========================
Check   Slow                         Fast
======  ===========================  ===========================
late    -0.003 ns, ``bist_fail``     -0.001 ns, ``scan_out[4]``
early   +0.001 ns, ``wgt_ready``     +0.001 ns, ``scan_out[5]``
setup   +0.002 ns, ``scan_in[5]``    -0.001 ns, ``fin_valid``
hold    +0.003 ns, ``bist_start``    +0.002 ns, ``fin_valid``
======  ===========================  ===========================

Every slack of the views agrees with the netlist within 3 ps. The same check on a fast view that
holds the slow view's delays, as a view written with both corners loaded in one session holds
the slow clock-to-output, found all 328 slacks out of bounds on run L21, the early slacks of all
46 outputs optimistic by up to 2.07 ns (``make handoff-test``, not run again on L29; on the
derivative's run D9, 310 of 328, and up to 2.18 ns).

Several views are estimates or were checked only in part:

* The Liberty views' clock-to-output arcs carry no OCV derate, and their setup and hold arcs
  carry the block's; the chip derates the delay arcs itself, as given above. Releases 1.0 to 1.2
  said that the views carried no derate at all; the instruction to the chip was the same, and
  right. Path exceptions given with a through or to point are left out of the views, which can
  make them tighter than the block.
* The budget check times the views against bare ports, with the chip's derate on the block and
  without chip wires or crosstalk.
* The SPEF is one extraction with the kit's nominal rules and coupling, with its capacitance
  scaled by +12% for slow and -12% for fast, the spread of the kit's other rule sets. The mean
  clock arrival is taken on the same parasitics.
* The GDS is compared with the abstract only by its top cell name and outline. Its DRC and LVS,
  the equivalence of ``final.v`` with the RTL and the scan shift simulation are those of
  the release run on L29.
* The SDC files are the block's own constraints. They keep the OCV derate, and their port
  delays refer to the clock pin of a register inside the block at the mean arrival, so they fit
  the block's netlist and not a top.

Metal-only changes
------------------

The block carries groups of spare cells for a logic fix that changes only metal and vias. Their
cells, number and places are given in *HS-DPCCH detector block specification*, section Spare
cells. The hand-off view ``spare_cells.txt`` lists every spare instance with its cell and the
lower left corner of its place in um. A group's 13 cells lie within 25 um of one another.

A change is made on the routed database of the signed-off block:

#. The nearest group that has the needed cells is taken from the list. Instances are named
   ``spare_<group>_<cell>``, and the inputs of a group are held low by the nets
   ``spare_<group>_low_<n>``.
#. The chosen cells, and the tie nets of the inputs that change, are released from dont_touch,
   since the database refuses to connect a dont_touch cell.
#. Each used input is taken off its tie net and connected to its logic net, and the output to
   the net that it must drive. A spare flip-flop takes its clock from a leaf net of the clock
   tree and its reset from the core reset net that the other registers use. Its ``SCE`` and
   ``SCD`` stay tied low, so it stays out of the scan chains and is not scan-tested.
#. The metal fill of Metal1 to Metal5 is removed, all of it, since the router may move any wire
   of those layers. The TopMetal1 fill stays.
#. Only the touched nets are routed again: incremental global routing, with the wires of each
   touched net removed, and then detailed routing. No cell is added, moved or removed, and the
   fill cells stay, so the base layers remain those of the signed-off block. The router may
   still move wires of nets next to the change.
#. Metal1 to Metal5 are filled again by the flow's fill stage, ``flow/metal_fill.tcl`` with
   ``FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5"`` and the signed-off block's list of nets
   that keep the wider band (``FILL_NETS=build/hsdpcch/fill_keepout_nets.txt``). The stage
   keeps the fill of the other layers as it is.
#. The GDS is streamed by the flow's GDS merge. Its Activ fill (the block only, section Metal
   fill and density) follows from the cells and SRAMs alone, so it comes out as signed off.
#. ``make check-fill-frozen CHANGED_GDS=FILE`` compares the TopMetal1, Activ and GatPoly fill of
   the changed GDS with the signed-off ``final.gds``, shape for shape, and fails on any
   difference; [frozen] reads the DEF, which has no Activ fill.
#. The block is extracted, timed and signed off again, the density rules with it.

The sign-off configuration of the changed block compares it with the signed-off one through
its ``[frozen]`` settings:

==============  ================================================================================
Key             Setting
==============  ================================================================================
``start``       the DEF of the signed-off block
``keep``        ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers``
                and ``clock_tree``
``layers``      ``TopMetal1`` and ``TopVia1``, which carry the supply straps and pins
``except``      ``spare_*``, only where a spare flip-flop is used, since it adds a sink to the
                clock tree
``reason``      the fix that the change makes
==============  ================================================================================

``netlist`` and ``logic`` cannot be kept, since the fix changes both. ``files.synth`` must then
be the netlist synthesized from the changed RTL, which the equivalence check compares with the
changed layout. The unused spare cells need no entry in the configuration.

A spare put in series on a path costs the path its own delay and the delay of the longer wires
to and from its group. The spare timing trial of release 1.4 (``runs/release_1.4.rst``, The spare
timing trial) measured about 0.20 ns for a ``buf_1`` and 3.4 ps for each micrometre between the
sink and the group at the slow corner, and ``buf_4`` is no faster at that load. A path's setup
slack therefore buys a spare within this distance of its sink:

==================  ==========================
Setup slack (ns)    Farthest spare group (um)
==================  ==========================
0.25                15
0.30                29
0.35                44
0.40                59
0.50                88
0.61                120, the groups' reach
==================  ==========================

Three groups are placed beside the 20 worst endpoints of the combine scheduler, each endpoint
within 35 um of its group at placement. In L29 the scheduler's worst path has +0.413 ns at
slow, and +0.301 ns with the fill as ground, which buys a spare within 29 um.

``make refill-trial`` carries the procedure out once on a copy of the block, with
``signoff/hsdpcch_refill_trial.toml`` as the changed block's configuration: one spare inverter's
input moves from its tie net onto a logic net, both nets are routed again and Metal1 to Metal5
are filled again. On release 1.3's layout it took under 3 minutes to the changed GDS; LVS,
[frozen] (0 cells added, removed, resized or moved, 3 nets rerouted, the TopMetal1 fill
unchanged) and the frozen-fill check passed, and DRC with the density rules found only TM2.c, as
on the block (``runs/release_1.3.rst``,
The refill trial). Only the Metal2 and Metal3 fill changed: 30 shapes taken out and 30 drawn on
Metal2, 21 and 15 on Metal3.

Four-slice derivative
---------------------

``hsdpcch4`` is the same block with four decoder slices, for a chip that must clear 128 users
ending on one boundary in about 1,100 cycles (1,073 in the bench, against 2,085 with two). It
is built from the same RTL and flow (``make LEVEL=hsdpcch4``, views in
``build/hsdpcch4/handoff``) and has the block's ports, pins, clocks, modes, port budgets and
supply layers, so a chip can take either. Figures are those of layout run D20 and its release
run.

======================================  ==============================  ==============================
Item                                    ``hsdpcch``                     ``hsdpcch4``
======================================  ==============================  ==============================
decoder slices                          2                               4
die                                     2,815.20 x 1,769.04 um          3,263.04 x 2,048.76 um
                                        (4.980 mm2)                     (6.685 mm2)
core origin                             (10.08, 11.34) um               (10.08, 11.34) um
cells routed, spares included           125,478                         189,350
spare groups                            187 (2,431 cells)               286 (3,718 cells)
setup, slow, func                       +0.413 ns                       +0.400 ns
hold, fast, func                        +0.107 ns                       +0.101 ns
smallest port-budget slack              0.127 ns (``scan_out[0]``       0.128 ns (``scan_out[0]``
                                        early, fast)                    early, fast)
clearance of a full boundary            2,085 cycles                    1,073 cycles
======================================  ==============================  ==============================

What differs for the chip:

* The outline. The derivative is 447.84 um wider and 279.72 um taller. Its west pins keep
  their order and pitch and centre on the middle of its west edge, its east pins on the middle
  of its east edge, and its south pins start at the same place on the south edge, so each pin
  moves with the edge it stands on. ``clk_core`` enters through the gap of the south outer tier
  nearest the die centre, as in the block.
* The supply straps. The TopMetal1 straps keep their pitch over the larger die, so the derivative
  has 36 straps for each rail; the chip's TopMetal2 straps cross them at 504 VDD and 468 VSS
  points (``signoff/hsdpcch4_feed_points.toml``).
* The clock arrivals. The chip balances to the derivative's own mean arrivals, clk_core
  1.947 ns and clk_ring 1.352 ns at slow, 0.872 ns and 0.608 ns at fast. With these the ring
  copy comes at most 25.78 ns after its clk_ring edge, within the block's bound.
* The views. The hand-off holds the same views, of the same names (the top module is
  ``hsdpcch`` in both), so a chip takes one level's folder, not both.

The budget check of the derivative's views passed at both corners for all 164 budgeted pins,
with the chip's derate on the block. Each view agreed with the derivative's netlist at its
corner within 5 ps, the largest gap being the late slack of ``ring_data_out`` at slow. The
Liberty views, SPEF, SDC and clock arrival files are written as for the block (section Hand-off
views), with the same limits on what they hold, and carry the block's derate in the same way
(Timing view corners and derate).

Open items
----------

The layouts of runs L29 and D20 are signed off: each release run ended in SIGNOFF PASS with all
31 checks that apply, DRC and LVS of the filled GDS among them (``runs/release_1.5.rst``), and the
project's own checks passed on both. The grid fed at the chip's crossings (``make
check-grid-feed``) and the kit's extra DRC rules on the filled GDS (``make check-drc-extra``, 862
rules, no marker) passed on both levels. Each open item of the design has its row in
``signoff/pending``:

=========================  ===================================================================
Row                        Item
=========================  ===================================================================
``codes-harq-ack``         36 of the 48 dual-cell MIMO HARQ-ACK codewords (indices 8 to 11, 14
                           to 17 and 20 to 47) are interim placeholders. Codebook mode 3 rests
                           on them and decides wrongly for those responses. Modes 0 to 2 use
                           only rows typed in from the specification.
``codes-cqi-basis``        The (20,10) basis of the CQI/PCI code is unchecked against 3GPP TS
                           25.212, so CQI types 1 and 2 may decode wrongly. Type 0 uses only
                           the typed-in (20,5) basis.
``mutant-survivors``       The bench catches 28 of 30 and 18 of 20 mutants of the block's draw
                           and 27 of 30 and 17 of 20 of the derivative's, within the bars.
                           ``make prove-mutants`` proves these survivors harmless from reset,
                           so no test can catch them: the second stage of the core's toggle
                           synchronizer and slice 1's CQI type register, each without its
                           reset, the threshold unit's read tag indices kept shifting through a
                           flush, the weight bank's read guard on its SRAM write enable held at
                           1 (both levels) and a valid register of slice 2's CQI/PCI maximum tree
                           held at 1 (derivative). The derivative's slice 2 clock gate with its
                           clock inverted survives as well and has no proof. It clocks the
                           slice's data registers half a cycle early, a timing fault that
                           static timing sees and a functional test does not.
TM2.c of each level        TopMetal2 density, 0% on the level alone against the 25% of TM2.c
                           (rows ``hsdpcch_density:drc:rule/TM2.c`` and
                           ``hsdpcch4_density:drc:rule/TM2.c``). Only the chip can meet it
                           (section Metal fill and density).
``fill-extraction``        Sign-off's extraction leaves the DEF's fill out, so the timing with
                           the fill is that of a copy with the fill as ground wiring, timed by
                           ``make check-fill-timing``.
=========================  ===================================================================

The reference model of the testbench shares the code tables, so the bench cannot find an error
in them. The state of each table is given in *Code tables*. A chip that uses codebook mode 3 or
CQI types 1 and 2 depends on these two rows.
