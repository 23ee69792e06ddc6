Global-route timing against the extracted layout
================================================

In run L18 the global routes read setup at -0.922 ns (TNS -7.161 ns), the extracted routed
layout at -0.355 ns before the routed repair, and the signed-off layout at +0.294 ns once that
repair had strengthened three gates. The setup repair at global route did nothing: its result
was taken back because it timed worse in full than it began, so the only repair that acted on
the lane paths was the one after routing.

The worst endpoints of each reading were timed in the other on the same netlist (detailed
routing changes no cell), with ``make correlation``. Two faults of the estimate account for
most of the difference.

Detours of the global routes
----------------------------

The layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) left the global router
too little room in the 40 um gaps between macros and along the lane channels, and it routed
nets around whole tiers that the detailed router then laid straight. Two examples from L18:

* ``g_lane[6].u_combiner_lane.weight_word[4]`` joins pins between x = 1,190 and 1,762 um, all
  within 23 um of height in the south channel. Its global route climbs to Metal5 over the top
  edge of bank 7, enters and leaves through the gaps at x = 1,073 and 1,872 um, and is 1,217 um
  long. The routed net is 667 um, and its estimated capacitance was 2.4 times the extracted.
* ``u_soft_hub._0688_`` joins two pins 144 um apart across the north inner tier. Its global
  route runs to the north die edge, west past the end of the tier and back east, 2,316 um.

Of the 10,621 nets with over 0.03 pF extracted, 867 were estimated over 1.3 times as heavy, and
134 over 1.5 times. These are the long operand and weight nets, so the worst global-route endpoints are
the ones whose estimate was worst. The global router reported 3,227 tracks on 1,126 gcell edges
over the adjusted capacity and none over the real one.

Via resistance
--------------

A least-squares fit of the extracted resistance of the 57,209 routed nets of 20 um or more to
their wire lengths and via counts (``scripts/wire_rc_fit.py`` on the L18 DEF and SPEF) gives::

    resistance (ohm/um): Metal2 0.428, Metal3 0.442, Metal4 0.442, Metal5 0.441
    resistance (ohm/cut): Via1 19.91, Via2 20.20, Via3 20.05, Via4 20.13
      extracted over fitted: median 1.001, 10% 0.999, 90% 1.004

The 20 ohm a cut is the technology LEF's value, which extraction and sign-off use. The
platform's RC script sets 2 ohm, so the global-route estimate put the resistance of short nets
at 0.17 to 0.23 of the extracted value and of nets over 0.1 pF at 0.45. Long Metal5 nets carry
the most cuts. They step down to Metal4 around the grid's via stacks under every TopMetal1
strap, and ``net58031``, a 1,893 um net of the combine scheduler, has 64 Via4 cuts. Most of that
delay was missing from the global-route estimate, and the scheduler's paths read about 0.3 ns
optimistic once the detours no longer hid them.

Fix
---

* Global routing keeps 15% of Metal2 and Metal3 and 5% of Metal4 and Metal5 in hand
  (``flow/global_route.tcl``). The detailed router routes the block in well under a minute
  either way, and left no violation.
* Every session from global routing on sets the via resistance from the technology LEF
  (``flow/libraries.tcl``).

Runs L19 and L20 start from the clock tree of L18 and route globally and in detail. L19 has the
new adjustments only, and L20 both changes. Slack is clk_core setup at slow. The differences are
extracted minus estimate over the 150 worst endpoints of each reading, and the extracted
figures are before the routed repair.

=====  ========  =========  ==============================  ==============================
Run    Global    Extracted  Worst by the estimate           Worst by the extraction
       route                (mean, mean of worst 20)        (mean, mean of worst 20)
=====  ========  =========  ==============================  ==============================
L18    -0.922    -0.355     +0.212, +0.433                  +0.101, +0.046
L19    +0.140    -0.160     -0.037, -0.029                  -0.244, -0.334
L20    +0.056    +0.028     +0.124, +0.342                  -0.049, -0.143
=====  ========  =========  ==============================  ==============================

L21 is the layout of release 1.1, the whole flow with these changes and the spare cells
(``doc/plan.rst``, Spare cells):

=====  ========  =========  ==============================  ==============================
Run    Global    Extracted  Worst by the estimate           Worst by the extraction
       route                (mean, mean of worst 20)        (mean, mean of worst 20)
=====  ========  =========  ==============================  ==============================
L21    -3.069    +0.027     +0.182, +0.727                  +0.012, -0.108
=====  ========  =========  ==============================  ==============================

In L19 and L20 the setup repair at global route was kept (2,285 resized gates in L19) instead of
being taken back, and in L20 the extracted layout met setup before any routed repair. Global
routing left 13 tracks over the adjusted capacity on 13 edges in L20.

In L21 the extracted layout again met setup before the routed repair (+0.027 ns), but the
global-route reading was -3.069 ns, and with it the repair at global route judged the target out
of reach and took no step. The endpoint is ``u_soft_hub.load_soft[37]``, +0.630 ns extracted. Two
gates of the hub that drive it stand on either side of the north inner tier, above and below
bank 3 at x = 840 to 860 um, and the global routes of the two nets between them run 2,300 um
round the tier where the detailed router goes through the gap between banks 3 and 4. Zero
adjustment on Metal2 and Metal4 in the four gaps of the inner tiers left this reading unchanged
(-3.046 ns), so the gaps are not what the global router lacks.

The routed repair ended at +0.228 ns by its own reading and the extracted final layout at
+0.059 ns, on ``u_combine_scheduler.priority_mask[69]``, whose last two gates (``a22oi_1`` and
``nand3_1``) each drive about 31 fF with slews near 0.5 ns. The same flow without the spare
stage, run in a build of its own, ended at +0.275 ns, so the spares cost about 0.2 ns of setup
margin on the scheduler, where groups displace its cells.

Still open
----------

* Hub gates placed on both sides of the north inner tier give a few nets that the global routes
  take round the tier. Three or four ``u_soft_hub.load_soft`` endpoints read 2 to 3.7 ns slower
  on the global routes than extracted (L20, L21), and in L21 they kept the repair at global
  route from acting.
* The routed repair decides on the extraction before its own changes are rerouted. In L21 it
  read +0.228 ns and the rerouted layout +0.059 ns.
* The scheduler's long Metal5 nets still read about 0.1 ns optimistic (worst 20 by extraction,
  -0.143 ns). The estimate takes the kit's nominal capacitance at both corners, while the slow
  extraction adds 12%, and it does not count the steps around the via stacks.
* Estimates at placement are unchanged. Their via count is not known before routing, and the
  placement repair keeps its 0.4 ns margin.
