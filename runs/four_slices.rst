Four-slice derivative
=====================

The derivative ``hsdpcch4`` is the block's RTL with four decoder slices (``make LEVEL=hsdpcch4``).
Runs D1 to D9 took it from synthesis to a routed layout on the flow of the block, each in 4 to 5
minutes on six or eight threads, from the working tree on 1a6868a; the flow as committed in
ee7644f is that of D9, and its run on eight threads gave D9's figures again. Times are at the
slow corner with 5% OCV, routed figures extracted after the routed repair, hold at the fast
corner.

Size
----

===============================  ==============  ==============
Figure                           two slices      four slices
===============================  ==============  ==============
cells after synthesis            102,583         156,617
registers                        17,393          26,383
cells routed, without fill       121,498 (L21)   181,932 (D9)
spare cells                      2,431 (2.00%)   3,575 (1.97%)
die                              4,980,201 um2   6,685,186 um2
===============================  ==============  ==============

Runs
----

===  ==============  ==========  =========  ===========  ==========================================
Run  Stage           WNS (ns)    hold (ns)  spare cells  Change
===  ==============  ==========  =========  ===========  ==========================================
D1   placement       +0.139      n/r        3,497        outline of L8 (3,231.36 x 2,018.52 um);
                                                         3.067 mm2 of cells without spares
D2   global route    -1.945      +0.022     n/r          derived outline; hub held to the whole
                                                         band of its field
D3   global route    +0.142      +0.042     3,952        lane 7 takes its tier's channel; hub
                                                         region 160 x 500 um; groups clear of
                                                         paths under 0.5 ns, 800 cells a group
D4   routed          +0.217      +0.109     3,874        1,000 cells a group (2.12%)
D5   routed          +0.063      +0.112     3,783        groups clear of paths under 0.3 ns,
                                                         1,100 cells a group (2.07%)
D5n  routed          +0.194      +0.112     0            D5 without spare groups
D6   routed          +0.294      +0.109     3,718        0.5 ns, 1,300 cells a group (2.04%)
D7   routed          +0.163      +0.105     3,822        0.5 ns, 1,200 cells a group (2.10%)
D8   routed          +0.213      +0.106     3,783        0.5 ns, 1,000 cells, reach 125 um (2.08%)
D9   clock tree      +0.322      +0.100     3,575        0.5 ns, 1,000 cells, reach 130 um (1.97%)
D9   global route    +0.022      +0.014     3,575
D9   routed          +0.099      +0.106     3,575
===  ==============  ==========  =========  ===========  ==========================================


In D2 the four slices crowded into the west half of the band and the channels, and slices 2 and
3 left their transform columns: lane 7's bank, at the east end of the south outer tier, has no
macro across its channel on the wider core, since the context bank moved to the east core edge.
Its lane region and pipeline columns therefore reached across the band to the north inner tier,
and global placement kept other cells out of that region. The worst path, in slice 1's
absolute sum, ran 770 um from the south channel to a register east of the hub (0.34 pF, 3.3 ns
of slew). From D3 on, a bank with no facing macro takes the shallowest channel of its tier.

D2 also held the hub's cells to a region over the whole height of the band next to its field,
which other cells could not use either. From D3 the region is 160 x 500 um in the middle of the
band. In D9 the 883 hub cells lie between x = 1,516 and 2,081 um and y = 760 and 1,406 um, all
inside the band (middle 80%: 1,530 to 1,665 um and 824 to 1,244 um). At global route the worst
endpoints of D9 are lane 2's product registers (+0.022 ns) and no hub endpoint is among the ten
worst, where in L21 hub nets wired round the north inner tier read -3.07 ns.

The combine scheduler binds every routed run, with or without spares
(``u_combine_scheduler.slot1_stage[0]``, ``pending0[82]``, ``cqi_stage[0]``). The spread of D4
to D9 (+0.063 to +0.294 ns) comes from placement and is larger than the cost of the spares:
without them (D5n) the block routed at +0.194 ns, between the runs with them. The spares'
settings were chosen for the count, under 2% of the cells, which only the 130 um reach of D9
gave.

Sign-off
--------

Sign-off run F6 judged D9 with ``make LEVEL=hsdpcch4 signoff`` at ee7644f, with the bench then
in the working tree. Every check passed except ``record``, since ``runs/signoff.csv`` had no row
for the derivative yet (``SIGNOFF FAIL``, 29 passed). Run F7, ``signoff run
signoff/hsdpcch4.toml --record``, repeated the run on the same layout and wrote the derivative's
16 rows: ``SIGNOFF PASS hsdpcch4: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``, in 29.7 minutes and about 33 GB at its peak on this machine. The nine faults of the own
checks are planted only at a release on this level.

==================================  =================================================
Figure (F7)                         Value
==================================  =================================================
setup, func                         +0.100 ns slow, +1.478 ns typical, +2.092 ns fast
setup, shift (40 ns)                +3.230 ns slow
hold, func                          +0.106 ns fast, +0.189 ns typical, +0.308 ns slow
clock latency and skew, clk_core    1.900 ns, 0.180 ns (slow)
power on the workload               74.03 mW (clock 20.00, internal 58.83 mW)
static drop                         0.111% (1.33 mV), fed along the straps
cells                               156,617 synthesized, 181,932 placed
utilization                         64.49% of the core
die                                 6,685,186 um2 (goal 6,685,186, lock 7,000,000)
bench                               clearance 1,073 cycles, latencies 26 and 59 cycles
coverage                            lines 99.4%, branches 98.9%
mutants                             27 of 30, 19 of 20 in control logic
equivalence of the routed netlist   proved; 192 of 82,443 RTL compare points rest on
with the RTL                        20,000 random cycles
router violations, DRC, LVS         0, clean, clean
==================================  =================================================

The own checks passed on D9 (``make LEVEL=hsdpcch4 check-floorplan check-reset-x
check-scan-shift check-topmetal2 check-utilization check-grid check-displacement``): outline
1.593:1 with the pin margins (core 1.601:1), eight scan chains complete with 275 spare flops in
none, every output known after reset in the RTL and both netlists, no TopMetal2, utilization
64.49%, grid current at 0.173 of the limit (VDD, Metal1), and 11,274 of 11,274 pipeline registers
within two rows and 20 um placed, 11,273 routed (99.99%). ``make LEVEL=hsdpcch4 handoff`` read
the views back within every port budget at both corners (smallest slack 0.149 ns, ``scan_in[0]``
hold at fast). ``make LEVEL=hsdpcch4 check-grid-feed`` fed each rail only at the 972 points where
the chip's TopMetal2 straps cross the derivative's TopMetal1 straps: worst current 0.173 of the
limit (VDD, Metal1), worst drop 0.117%.

The mutant draw at four slices left three survivors in the draw over all modules besides the two
of the block: ``u_prefix_full.level[536]`` stuck at 1 in the slot 1 arbiter of the combine
scheduler (17), the clock of slice 2's clock gate inverted (25), and a valid register of slice
2's CQI maximum tree stuck at 1 in control logic (96).

Bench
-----

The bench reads the slice count from the same define as the RTL. Every bound it derives from the
count is printed at the start of each run, and each run ends with the number of checks it made
(``CHECKS n``, each evaluation of a condition that can fail the run):

=====================  ==========  ===========  ==============================================
Bound                  two slices  four slices  Derivation
=====================  ==========  ===========  ==============================================
``clear_cycles``       2,112       1,088        max(128 x 32 / N, 128 x 6) + 64
``latency_jobs``       4           8            2N CQI/PCI jobs from one boundary
``latency_idle_jobs``  2           4            N of them find a slice idle (64 cycles)
``stall_frames``       6           8            4 + N sub-frames under back-pressure
``rejoin_frames``      9           11           stall_frames + 3 (a request joined twice)
=====================  ==========  ===========  ==============================================

At two slices the released bench (1a6868a) and this one give the same figures, and the same
check counts, counted by the same edit applied to a copy of the released bench
(``signoff run signoff/hsdpcch.toml --only bench -v``):

================  ===================  ===================  ===========  ===========
Run               Figures, before      Figures, after       Checks,      Checks,
                                                            before       after
================  ===================  ===================  ===========  ===========
workload          clear_cycles 2085    clear_cycles 2085    380,555      380,555
latency           ack 26, cqi 59       ack 26, cqi 59       188,875      188,875
resets            none                 none                 1,391,099    1,391,099
backpressure      none                 none                 240,253      449,663 *
incomplete        none                 none                 173,659      173,659
collisions        none                 none                 232,786      232,786
config            none                 none                 247,777      247,777
bist              none                 none                 169,425      169,425
noise             none                 none                 1,568,809    1,568,809
boundary          none                 none                 142,492      142,492
================  ===================  ===================  ===========  ===========

\\* ``test=backpressure`` adds two blocks; up to the first of them it makes 240,253 checks, and
apart from the BOUND and CHECKS lines and the new blocks' lines every log equals the released
one.

At four slices all ten runs pass (clearance 1,073 cycles, latencies 26 and 59). The bench had
first been run at four slices against the two-slice RTL, where ``test=backpressure`` expected a
CQI/PCI result of user 110 that the design had merged into an earlier waiting request. The
request had been joined twice, with a slot 1 write-back between the joins, and the design issued
it once, overrun and not incomplete, as *HS-DPCCH detector ports and registers*, section Result
flags, asks. The cause lay in the bench's scoreboard, not in the reference model: it gave a slot
1 write-back only to the last queued job, which had merged into the waiting one, and it looked
only one job back for a join. The write-back now reaches every outstanding CQI/PCI job of the
user, a join follows the whole chain of earlier jobs, and ``test=backpressure`` stalls user 111
for ``rejoin_frames`` sub-frames, which joins one waiting request twice at either slice count
(``joined twice 1 and 1``); the run fails if the case is not reached, or if that result is not
overrun 1 and incomplete 0. Put back, either old piece of the scoreboard fails the run at four
slices. A descending sweep of all 128 users under back-pressure catches the slot 1 arbiter
mutant that survived the first four-slice draw.

The bad input ``tests/faults/hub_two_slices.patch`` makes the hub offer only the buffers of
slices 0 and 1. The four-slice bench fails on it in three runs (``clear_cycles 2085 is above
1088``, a CQI/PCI latency of 81 cycles with a slice idle, and too few results after the stall),
and the two-slice bench passes, since the patch changes nothing there.

Weak points: a join whose result cannot tell the issue point is left open, neither expected nor
counted (the last join of user 111 is one); a job posted after a merged chain accepts either
value of the incomplete flag; and ``CHECKS`` counts mostly per-cycle port rules, so it shows
that the same checks ran, not how many distinct properties are covered.
