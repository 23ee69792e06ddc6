Design review
=============

Each row gives a failing case of the plan, its severity, the fix that the block specification
now carries, and the testbench run or flow stage that covers it. Bench runs are runs of
``tb/hsdpcch_tb.sv`` named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After power-up or a BIST the context words hold arbitrary data. A start threshold of
       0xC000 marks every HARQ-ACK as DTX for about 50 sub-frames, and in simulation the
       unknown SRAM content spreads through the average.
     - high
     - A 256-cycle sweep writes the start word after the core reset and after every BIST,
       with the west ports not ready. A first-decision flag per context makes the first update
       load the noise sample.
     - ``test=resets``, ``test=bist`` and ``test=noise``, and ``make check-reset-x``, a
       four-state simulation after reset with no unknown control output.
   * - DR-2
     - A reset of the ring alone after an odd number of updates changes the toggle and copies
       a ring in reset, which disables every user. A reset of the core alone can copy the ring
       while the host shifts it.
     - high
     - The asserted ring reset is synchronized into clk_core. No copy is made during either
       reset, from the second core edge after its assertion on, nor for three cycles after both
       end, and the history register is reloaded from the synchronizer meanwhile. An update in
       flight at a reset is copied whole or lost.
     - ``test=resets``, each reset alone and both, after odd and even update counts, at every
       cycle of a transfer.
   * - DR-3
     - With one pending flag per user and a stop of all combines under back-pressure,
       ``res_ready`` low from slot 1 to the end of slot 2 leaves the slot 1 write-back undone.
       The CQI/PCI combine then reads raw finger samples as soft values without a mark. A
       missing last-finger flag in slot 1 does the same.
     - medium
     - One pending flag per user and slot. Slot 1 combines continue under back-pressure. A
       CQI/PCI combine without a slot 1 write-back in its sub-frame is marked incomplete.
     - ``test=backpressure`` and ``test=incomplete``.
   * - DR-4
     - Enabling a user during slot 2 decodes the finger 0 samples left in its slot 1 words as
       soft values. Re-enabling mid-slot after an offset change combines symbols written under
       the old offset.
     - medium
     - A per-user active bit, set only by a beat at position 0 and cleared at once by clearing
       the enable or by changing an active user's offset, which drops its pending requests.
     - ``test=config``, with enable and offset changes in each slot.
   * - DR-5
     - The noise estimate averaged the best metric, so it followed the signal, and one
       threshold scale could not both accept long HARQ-ACK runs and reject long DTX runs.
     - medium
     - Each slice result carries a noise sample (the sum of soft value magnitudes less the
       metric), and the estimate, its units and the threshold scaling are defined on it.
     - ``test=noise``, a long HARQ-ACK run then a long DTX run for one user, and the reverse.
   * - DR-6
     - The 256x64 data and mask inputs need 1.0 ns of hold at slow and 0.35 ns at fast, more
       than a register near the macro gives even with the early SRAM clock, which eases hold,
       so the slot 1 write-back register about 30 um from its pins misses hold. The read
       margin is about 0.4 ns before the early branch, not 0.7 ns.
     - medium
     - A delay cell on every SRAM input launched nearby, room for about 140 per macro in the
       channels, and the hold of each pin and the branch lead at both corners in the timing
       plan.
     - Run L1 (``runs/first_route.rst``): 167 inputs got a delay cell and the worst SRAM input
       hold after the tree was +0.098 ns at fast, with 0.59 ns of read margin at slow. Hold
       is met at both corners in the full sign-off run.
   * - DR-7
     - With 140 um channels the centre band held 84,000 cells at 65% while the channels were
       at 32 to 49%, and the band also carries the soft-value broadcast and the transform
       wiring.
     - medium
     - Channels sized to their lanes (32 rows north, 100.46 um south), which leaves about
       1,050 um for the band.
     - Runs L1 to L9: global routing with no overflow beyond the real track capacity, the
       router with no violations and the core at 64% (``runs/runs.rst``).
   * - DR-8
     - The HARQ-ACK latency row counted the slice's occupancy of six cycles and left out its
       maximum tree and running maximum. The CQI/PCI row left out the second read.
     - low
     - Corrected latency table (26 and about 58 cycles against 28 and 64). The weight bank is
       addressed from the pick register directly.
     - ``test=latency`` on the RTL and on the routed netlist.
   * - DR-9
     - The capture flops follow the SRAM output. With four-cycle spacing the next user's
       slot 1 read replaces the slot 2 word while finger 3 still uses it.
     - low
     - CQI/PCI combines five cycles apart, and a 10-bit slot 1 register in each lane.
     - ``test=workload``, with back-to-back CQI/PCI users checked against the model.
   * - DR-10
     - 64 capture scan flops (about 1,075 um) do not fit in one row along a 784.5 um macro
       edge.
     - low
     - Two rows of capture flops per bank.
     - Detailed placement stage, displacement report.
   * - DR-11
     - ``VDDARRAY!`` reaches Metal4 only between 45.5 and 118.8 um of the macro height, so a
       strap pitch chosen for IR drop alone can miss it and leave the array unconnected.
     - low
     - Metal5 macro straps in pairs at 65 um pitch, with at least one pair in each supply band
       in both orientations.
     - Floorplan stage with the floorplan check in CI, and the power grid check of the first
       full run.
   * - DR-12
     - A reset asserted just before an SRAM clock edge drops ``A_MEN`` inside its setup window
       during a write and leaves the word undefined.
     - low
     - SRAM enable, write enable and address registers are reset synchronously from the
       synchronized reset.
     - ``test=resets`` in mid-traffic from a random start state, on the RTL and on the
       netlist.
   * - DR-13
     - A weight write to word {user, 0} while the user's slot 2 combine still waited under
       back-pressure, such as the next sub-frame's slot 0 weights, replaced the CQI/PCI weights
       and left the result unmarked.
     - medium
     - A weight write marks every pending combine that reads its word, slots 0 and 2 for
       parity 0 and slot 1 for parity 1.
     - ``test=collisions``, where user 103's slot 0 weights arrive ahead of its beats while its
       slot 2 combine waits, and user 100's weights reach a waiting HARQ-ACK combine.
   * - DR-14
     - A reset of the ring alone could copy the cleared ring into the live configuration and
       disable every user, when the cleared toggle or an update in flight reached the core
       before the blocked state did.
     - high
     - The hold count, a clk_core register that alone samples the asserted ring reset, blocks
       copying from the second core edge after the assertion, so the copy is made whole or not
       at all. The ring and the toggle are cleared synchronously at the second clk_ring edge
       after the reset falls.
     - ``test=resets``, a ring reset in each core cycle from before the update edge to past
       the copy, with the toggle at 0 and at 1 before the update, and 50 ps either side of a
       core edge. The other users must go on delivering results under their settings.
       ``test=ring_reset_copy``, a reset in the cycle before the copy edge, with every kind of
       field changed. ``make check-copy-enable`` on the load logic of the live copy.
   * - DR-15
     - With one overrun mark per user, taken by the user's next result, the mark of
       overwritten slot 2 words could land on an intact HARQ-ACK result and leave the
       corrupted CQI/PCI result unmarked.
     - medium
     - An overrun bit beside each pending flag, carried with its job to its result.
     - ``test=collisions``, user 101's slot 2 held while the next sub-frame's slot 0 beats
       overwrite its words. The CQI/PCI result must be marked and the HARQ-ACK result not,
       checked per kind so that the order of issue does not matter.
   * - DR-16
     - A user disabled and enabled again for a new terminal decided its first HARQ-ACK and
       CQI/PCI against the old terminal's threshold, so a weaker first signal came out as DTX.
     - low
     - Activation sets the first-decision flags of both contexts, and a decision with the flag
       set uses the start word's threshold.
     - ``test=noise``, user 12 enabled again after full-scale noise at scale 255. Its first
       metrics lie far below the old thresholds and must not be DTX.
   * - DR-17
     - An activation that lands between the moment a result takes a context's first-decision
       flag and the context write five cycles later is cleared by that write, so the new
       terminal's first decision uses the stored threshold.
     - low
     - Each job carries a mark that its user was activated after its issue, from the
       scheduler through the hub and its slice buffer to the context write. The context write
       of a marked job leaves the flag set, so only the write of a job issued after the latest
       activation clears it.
     - ``test=noise``, user 14 dropped and activated again while its previous HARQ-ACK or
       CQI/PCI result waits in a slice behind a full result queue. Ten shifts between the
       release of ``res_ready`` and the position 0 beat put the activation two cycles before
       the take, in each of the five cycles from the take to the write, and after the write.
       From the take on, the new terminal's first decisions must not be DTX, and user 15's
       result, waiting beside it, must not keep the flag. The unit without the mark fails at
       the five shifts of the window for both kinds. ``test=reassigned``, user 30 disabled and
       enabled by two updates while its HARQ-ACK or CQI/PCI job waits in a slice, its position 0
       beat four cycles before the release, so that the held job is taken after the
       activation. The new terminal's first decision must not be DTX. ``test=config`` also
       moves user 122 to a new offset at the edge that issues its last HARQ-ACK or CQI/PCI
       job of the old offset, with the new terminal's activation in each cycle from the third
       (HARQ-ACK) or fourth (CQI/PCI) to the fourteenth after the issue, while the mark is
       held in the scheduler's stages, the hub's and the threshold unit's request registers
       or the job's context place. The new terminal's first decision must not be DTX, and the
       block with any one of these marks tied low fails.
   * - DR-18
     - Two slices. The weight word of a slot 2 combine still waiting in the scheduler can be
       replaced by the next sub-frame's slot 0 weights. With two slices the last combine of a
       full boundary issues about 2,030 cycles after the first beat, twice as late as with
       four.
     - medium
     - No change. The ports accept a slot's weights only from the first beat of its first
       position (*HS-DPCCH detector ports and registers*, section Weights), and position 0
       comes 10,240 cycles after the last symbol of slot 2, while a full boundary clears in
       2,085. A weight written outside that window marks the waiting combine overrun.
     - ``test=workload`` (clearance 2,085 cycles) and ``test=collisions`` (an early weight
       write marks its waiting combine).
   * - DR-19
     - Two slices. The context bank stood 400 um west of the threshold unit's field, under
       slice 1.
     - medium
     - The context bank stands at the east core edge, below the threshold unit. Its 32 read
       bits already had capture flops at the data pins.
     - ``make check-floorplan`` (context bank at the east edge) and the sign-off slack check
       (read slack of the context bank 0.77 ns at slow after the tree, run L18).
   * - DR-20
     - Two slices. The scheduler, the ring and its live copy do not fit the west strip and
       spill into the field the register placement gives slice 0, and the band figure left
       them out.
     - medium
     - The plan gives the measured arrangement: these units take the lower third of the band
       and the slices the upper 60%, and the band holds about 62% of its area. Slice 0's
       registers keep their sites.
     - ``make check-displacement`` (all 6,730 pipeline registers within two rows and 20 um of
       their sites after placement in run L18) and the unit picture of run L18.
   * - DR-21
     - Two slices. The SRAM clock lead, the delay cell count and the register displacement in
       the plan were those of four-slice runs, and the read-path margin of 0.89 ns did not
       include the 0.23 ns shortfall that run L1 showed.
     - medium
     - Remeasured on the two-slice layout and the table corrected: lead 0.37 ns at slow and
       0.14 ns at fast, read margin 0.77 ns by the budget and about 0.55 ns measured.
     - ``build/hsdpcch/reports/8_cts_sram_lead.rpt`` and ``8_cts_timing.rpt`` of run L18, and
       the sign-off slack check.
   * - DR-22
     - The plan held the block to the whole 3% static drop, although the drops of the block and
       the chip add.
     - medium
     - The block takes 1.5% of the supply, half of the limit, measured with the supply fed only
       where the chip's TopMetal2 straps cross the block's TopMetal1 straps (pairs every
       150 um).
     - ``make check-grid-feed`` and the sign-off ir check.
   * - DR-23
     - Two slices. The channel and band arithmetic did not close, and the north channel was
       planned near 72% density.
     - low
     - The channels grew to 130 and 110 um (run L17 showed a hold cell placed 150 um from its
       pin), and the plan gives the measured gaps (132.38 and 111.80 um) and band height
       (1,025 um). Macro origins are on the track grid in die coordinates.
     - ``make check-floorplan``.
   * - DR-24
     - Two slices. The power-grid figures were those of the four-slice core.
     - low
     - Recomputed for the 2,795 x 1,746 um core.
     - The sign-off ir check and ``make check-grid`` and ``make check-grid-feed``.
   * - DR-25
     - Two slices. The scan chain table gave four-slice lengths.
     - low
     - Chains 1 to 7 hold 2,298 or 2,299 registers.
     - ``make check-scan-shift`` and ``build/hsdpcch/reports/scan_chains.rpt``.
   * - DR-26
     - The plan said that no stage could be added to the latency paths, while they have 2 and
       5 cycles of margin.
     - low
     - The plan states the margins as the stages that may be added.
     - ``test=latency``.
   * - DR-27
     - The plan said the ring is still for more than 120 ns after the latest copy. It is at
       least 67 ns.
     - low
     - Corrected. The one-period delay bound on the crossing still holds.
     - The sign-off crossings check and ``test=config``.
   * - FR-1
     - The kit's fill scripts fill only inside a seal ring, so on the block they draw nothing and
       TopMetal1 stays near 5% against the 25% of TM1.c. They also draw TopMetal1 and TopMetal2
       together, work on the GDS alone and stamp it with the time.
     - high
     - A fill stage of the flow (``flow/metal_fill.tcl``, after the routed repair and before the
       GDS) draws Metal1 to Metal5 and TopMetal1 fill into the database from the project's rules
       file (``flow/metal_fill_rules.tcl``), whose values name the kit's rules. It fails on an
       empty filled layer and on any fill above TopMetal1. Activ and GatPoly are measured on the
       merged GDS before any is drawn, and the GDS is written without time stamps.
     - ``make metal-fill-test`` (the stage stopped on TopMetal2 in its rules and on a layer left
       no room), and ``make check-density`` on both levels with each layer's density.
   * - FR-2
     - The stand-in for timing with fill would have been the sign-off extraction again, which
       leaves a DEF's fill out, so it would have repeated the figure without fill.
     - high
     - One net's capacitance in sign-off's extraction of the DEF before fill, with fill, and of
       a copy with the fill as ground wiring decides. Sign-off's extraction gives the first two
       the same value, the third a higher one, so the grounded copy is timed in its stead
       (``make check-fill-timing``) under a row of ``signoff/pending`` whose reason starts with
       'tool:'. Hold binds at the smaller slack, with or without fill.
     - ``make fill-capacitance`` (the net's capacitance in the three extractions, and the nets
       of the ten worst setup paths) and ``make check-fill-timing`` on both levels.
   * - FR-3
     - Of the kit's means of keeping chip fill off the block, a GatPoly no-fill shape may be at
       most 400 x 400 um (GFil.i), and NoMetFiller also stops the chip's TopMetal2 fill, which
       the chip needs over the block.
     - medium
     - The integration notes name the kit's no-fill layers of Metal1 to Metal5 and TopMetal1
       (datatype 23) over the outline, and neither of the other two.
     - ``make chip-fill-demo``: the kit's seal ring and fill scripts on a test top that places
       the block, with fill shapes counted inside the outline per layer, and the same run
       without the no-fill shapes, which must put chip fill inside.
   * - FR-4
     - Removing and drawing fill again round a net that is not rerouted gives the same shapes,
       so the refill trial could not fail. [frozen] compares DEFs, so fill that lives only in the
       GDS is unseen, and redrawn TopMetal1 fill breaks the frozen TopMetal1.
     - medium
     - A metal-only change strips the Metal1 to Metal5 fill, routes, and fills those layers
       again with the same stage. TopMetal1 fill and the Activ fill never change, and a check of
       the project's compares those fill layers of the changed GDS with the signed-off one. The
       trial moves one spare inverter's input onto a logic net, so that wires are rerouted.
     - ``make refill-trial`` (DRC with the density rules, LVS, [frozen] and the new check on the
       changed copy) and ``make check-fill-frozen-test`` (the check failing on one TopMetal1 fill
       shape moved).
   * - FR-5
     - Each density run would have repeated the extra-rule DRC, 71 minutes on the block and 118
       on the derivative.
     - medium
     - ``signoff/hsdpcch_density.toml`` and ``signoff/hsdpcch4_density.toml`` set
       ``decks.extra_rules = false`` and run with ``--only drc``; the extra rules run once a
       level from their own configuration.
     - The recorded time of each ``make check-density`` run.
   * - MR-1
     - The fill kept its band beside the nets of paths under 0.3 ns before fill and under
       0.15 ns after its first round. The first round of release 1.3 cost the block's worst path
       0.080 ns and the derivative's 0.292 ns, so a lane or correlator path at +0.33 ns before
       fill could end between +0.15 and +0.25 ns.
     - high
     - The first round bands every path under the target of 0.25 ns plus release 1.3's loss of
       the first round (0.33 ns on the block, 0.54 ns on the derivative), and the second round
       every path left under 0.30 ns. Every density rule of the filled layers must still pass.
     - ``make check-setup-target`` on the grounded-fill timing of both levels and
       ``make check-density`` on both filled GDS files.
   * - MR-2
     - On the block the grounded fill read +0.075 ns and the layout without fill +0.061 ns, so
       neither reading is always the worse one for setup, and a release at +0.10 ns would still
       have ended in SIGNOFF PASS.
     - high
     - Setup binds at the smaller of the two slacks. Each level's configuration holds
       ``setup_slack_func_slow_1p08V_125C_ns`` at 0.25 ns or more as a goal, and
       ``make check-setup-target`` fails when either run reads under it.
     - The goal in both levels' sign-off runs, and ``make check-setup-target-test``, which
       fails the check on a grounded-fill report of +0.20 ns. The release 1.3 reports fail it too.
   * - MR-3
     - A candidate mask registered one cycle before the pick delays every lone job by a cycle
       (HARQ-ACK 27, CQI/PCI 60), which the locked bench rejects.
     - high
     - The scheduler registers its requests one cycle ahead from the writer's next command,
       the next pending flags (less this cycle's issue) and the next bank-busy flag. The drops
       are applied at the register's output, since ``cfg_drop`` is itself a register. No
       latency changes.
     - The locked bench at both levels (lone HARQ-ACK 26 cycles, CQI/PCI 59), equivalence of
       each netlist, and ``make prove-scheduler`` (induction: each registered request equals
       the request of the present state) with ``make prove-scheduler-test``.
   * - MR-4
     - Groups kept clear of the cells of paths under 0.5 ns stood up to 224 um from a logic
       cell on the derivative (157 um at the 99th percentile), against the reach of about
       100 um.
     - high
     - The groups' sites are chosen on a first global placement and kept as placement
       blockages in the timing-driven placement (``flow/spare_sites.tcl``), on both levels, and
       the clearance is gone.
     - The reach in ``reports/spare_cells.rpt`` of both levels, and the spare trial of MR-5.
   * - MR-5
     - The refill trial connects a spare inverter's input and leaves its output open, so it
       passes at any margin.
     - high
     - A second trial puts a spare buffer from the nearest group in series on one of the
       worst scheduler paths, reroutes, refills, and times the changed layout with and without
       the fill as ground; a negative slack fails it.
     - ``make spare-trial`` on the block.
   * - MR-6
     - A mean over the worst 20 endpoints hides one detoured endpoint, which alone stopped the
       repair at global route.
     - low
     - The correlation report also gives the largest single gap of the worst 20, against
       0.3 ns.
     - ``make correlation`` on both levels.
   * - MR-7
     - A cell count held against the locked ceiling of 216,000 cannot fail at 102,583 and
       156,617 cells.
     - low
     - The project's documents give the ceiling as a bound and never as a margin.
     - Not a test: ``runs/synthesis_size.rst`` states the ceiling beside the counts.
   * - MR-8
     - Lane outputs from the north channel reach the hub in the centre band by design, so a
       rule on nets across a tier cannot hold for every hub net.
     - low
     - The rule applies to nets between two hub cells only.
     - The hub region of ``flow/global_place.tcl`` and ``make correlation``.
   * - HC-1
     - A coverage pass after the timing-driven placement puts groups among placed logic, which
       displaces the scheduler's cells by about 0.2 ns, while the derivative's worst reach
       (142 um) is at a scheduler cell that moved after the first placement.
     - high
     - The coverage pass runs on the timing-driven placement; its new sites become blockages and
       the placement goes on from where it stands, until a round adds none. Each level's spare
       count stays within 2%.
     - The reach in ``reports/spare_cells.rpt`` (at most 120 um on both levels) and setup with
       and without fill in the same runs (``runs/handoff_closure.rst``).
   * - HC-2
     - A ``buf_4`` spare is no faster than a ``buf_1`` at the trial's load, so a second trial with
       it must fail too; the worst scheduler path passes only with a group within about 35 um.
     - high
     - No ``buf_4`` trial. Up to three groups beside the scheduler's worst endpoints of the
       timing-driven placement, reserved like the others, and the trial again with the nearest
       group's buffer.
     - ``make spare-trial`` on the block, failing below zero; the release 1.4 trial stays listed.
   * - HC-3
     - A fixed density margin on the derivative's Metal3 costs the setup margin with fill.
     - high
     - No fixed margin. The refill and spare trials serve the derivative, and its refill trial
       shows whether a refill keeps every layer within the deck.
     - ``make LEVEL=hsdpcch4 refill-trial`` with density, and setup with the fill as ground.
   * - HC-4
     - ``make check-fill-timing`` leaves the goals out, so a port skew with the fill as ground
       near the bound would pass unnoticed, as in release 1.4.
     - high
     - ``make check-setup-target`` reads ``port_skew_ns`` of both runs beside the setup slack,
       against 0.25 ns, and ``port_skew_ns`` is a goal of each level's configuration.
     - ``make check-setup-target`` on both levels and ``check-setup-target-test`` (a grounded
       report of 0.40 ns fails).
   * - HC-5
     - One factor a corner cannot correct the longer global routes of lane 6's product nets,
       and the router takes one rules file for every corner.
     - high
     - Keep those nets off the SRAM gcells at global routing, then scale each layer's rows of
       the one rules copy, and record the correlation before adopting either.
     - ``make correlation`` on both levels (measured; neither change adopted, with the cause and
       a third attempt in ``runs/handoff_closure.rst``).
   * - HC-6
     - Mutant 93's harmlessness rests on the BIST holding flush for thousands of cycles, which a
       proof with free inputs cannot assume.
     - low
     - The run that kills it was looked for: none does, and the mutant check proves it
       equivalent; the one run that left it standing ran out of processor time, and the
       block's patience is 4.
     - ``make function`` on the block (``runs/handoff_closure.rst``, Mutants).
   * - HC-7
     - The spare and refill trials served the block only, while the derivative has the worst
       reach and the thinnest Metal3 margin.
     - low
     - Both trials take ``LEVEL=hsdpcch4``, with configurations of their own.
     - The trials on the derivative.
   * - HC-8
     - The DRC configuration of the extra rules still said that the block carries no fill, and
       the port skew figure is each register's distance from the mean, not a spread.
     - low
     - The configurations describe the filled GDS; the documents call the figure the distance
       from the mean.
     - ``make check-drc-extra`` on the filled GDS of each level.
