HS-DPCCH detector block specification
=====================================

The block ``hsdpcch`` is the HS-DPCCH detector of the NodeB uplink baseband. It takes despread
rake finger symbols and combining weights for 128 HSDPA users, combines the fingers of each
slot, decodes the HARQ-ACK slot and the two CQI/PCI slots of every user sub-frame, and delivers
each decision as a 32-bit word to the MAC-hs scheduler. It is hardened as one flat level in
IHP SG13G2 with a 153.6 MHz core clock (6.51 ns, 40 times the chip rate), two decoder slices,
102,583 standard cells after synthesis and 12 SRAM macros.

The ports, handshakes, flags and configuration rules are specified in *HS-DPCCH detector ports
and registers*. The codebooks and basis sequences are tabulated in *Code tables*.

Function
--------

Units
~~~~~

Cell counts are those of the synthesis of the frozen RTL with ``NUM_SLICES`` = 2, with every
unit kept as its own module. The estimates are those the block was planned with.

============================  ===================================================  ========  ========
Unit                          Function                                             Cells     Estimate
============================  ===================================================  ========  ========
finger writer                 places finger beats into the symbol banks, posts     1,294     2,000
                              combine requests, gives the scheduler its next
                              write command
weight writer and bank        queues weight words, writes the weight bank and      856       300
                              captures its output
combine scheduler             pending and overrun flags for 384 (user, slot)       12,208    1,500
                              pairs, active bits, slot 1 flags, rotating pick,
                              bank reads and slot 1 write-back
symbol banks and lanes (10)   one 256x64 bank with its capture flops and one       17,560    15,000
                              combiner lane per symbol position, clock gate per
                              lane. A lane has 1,499 to 1,538 cells and a bank
                              236 to 249.
soft-value hub                forwards each job's soft values to a free slice      965       1,500
                              buffer
decoder slices (2)            HARQ-ACK correlation and CQI/PCI transform           52,714    40,000
                              decoding, clock gate per slice, 26,308 and 26,406
                              cells
threshold unit                context bank, DTX decision, noise estimate,          5,024     1,500
                              start-up sweep
result output                 8-entry result FIFO on the east port                 1,132     1,000
configuration ring            1296-bit ring in clk_ring (4,522 cells) and its      10,255    5,000
                              live copy in clk_core (5,733 cells)
SRAM BIST                     March C- test of the 12 macros                       193       1,500
top level                     reset synchronizers and glue logic                   382
total                                                                              102,583   69,300
============================  ===================================================  ========  ========

The specified size is about 108,000 cells, and the sizing parameter is set to the count nearest
it (section Sizing parameter). The design has 17,393 registers. The slices and the scheduler
make up most of the excess over the unit estimates. The five transform stages of a slice alone
hold 2,560 registers, so a slice is about 26,400 cells against the 20,000 planned.

The combine scheduler is eight times its estimate because its state is per user, not per job.
It holds 1,368 registers, of which 1,280 are the ten 128-bit registers (active, three pending
and three overrun flag sets, slot 1 flag and overrun, priority mask). Each flag bit has its own
set, clear and overrun-marking logic fed by 128-way decoders of the event, weight and issue
addresses, and each user's mode and type bits are selected out of 256-bit configuration words.
Synthesized alone for area, the scheduler has 12,249 cells. Its two 128-way rotating arbiters
(the credited pick over slots 0, 1 and 2, and the slot 1 pick) have 878 cells each, about 1,760
together, so the flags and their per-user logic, about seven cells per flag bit, take the other
9,100 cells, and the 384-way choice itself is a small part.

SRAMs, clock gates, synchronizers and reset synchronizers are used only through the wrapper
modules ``hsdpcch_sram_256x64``, ``hsdpcch_sram_256x32``, ``hsdpcch_clock_gate``,
``hsdpcch_sync2`` and ``hsdpcch_reset_sync``.

Data path
~~~~~~~~~

A finger beat carries one 8-bit I/Q sample of one finger of one symbol. The writer maps the
symbol index through the user's sub-frame offset to a position p (0 to 29) in the user's
sub-frame. Position p is held in symbol bank p mod 10, in the word of slot p div 10. Slots 0
and 2 share word parity 0, so each bank holds two words per user (256 words). The four fingers
share one 64-bit word, and each beat writes only its own 16-bit field through the SRAM bit
mask. The mapping and the conditions under which a beat posts a combine request are given in
*HS-DPCCH detector ports and registers*, section Finger beats.

The weight bank uses the same addressing, one word of four complex weights per user and slot
parity.

A combine reads one word from each of the ten symbol banks in one cycle, at the address
{user, slot parity}, together with the weight word of the same address one cycle earlier. Each
lane then processes one finger a cycle. A slot 0 combine produces a HARQ-ACK job. A slot 1
combine writes its ten soft values back into finger field 0 of the same slot 1 words and
produces no job. A slot 2 combine reads those slot 1 soft values first and then the slot 2
symbols, and produces a CQI/PCI job of twenty soft values. The hub gives each job to a free
slice buffer. The slice decodes it and returns the metric, the decision and a noise sample to
the threshold unit, which decides DTX, updates the user's context and writes the result word.

Combining
~~~~~~~~~

For bank b, finger f, symbol sample ``y = I + jQ`` and weight ``w = w_i + j w_q`` of the same
parity, the lane computes the real part of ``conj(w) * y`` and sums the four fingers::

    acc_b  = sum over f = 0..3 of (w_i[f] * I[b][f] + w_q[f] * Q[b][f])
    soft_b = sat10(rnd8(acc_b))

``rnd8(x)`` divides by 256 and rounds half away from zero, that is ``(x + 128) >> 8`` for
``x >= 0`` and ``-((-x + 128) >> 8)`` for ``x < 0``. ``sat10`` clamps to -512 .. 511. The sum
needs 19 bits. All four fingers are always summed, so the rake must write an absent finger as
zero. Bank content is used as it stands.

A slot 1 write-back stores ``soft_b`` sign-extended to 16 bits in bits 15:0 of word
{user, 1} of bank b (bit mask ``0x0000_0000_0000_FFFF``).

The HARQ-ACK job carries ``s_0 .. s_9 = soft_0 .. soft_9`` of slot 0. The CQI/PCI job carries
``r_0 .. r_19``, where ``r_b`` is bits 9:0 of field 0 of slot 1 word b, taken as signed, and
``r_(10+b) = soft_b`` of slot 2, for b = 0 .. 9.

HARQ-ACK decoding
~~~~~~~~~~~~~~~~~

The slice correlates the ten soft values with the 48 codewords of the dual-cell MIMO joint
HARQ-ACK codebook (3GPP TS 25.212, Multiplexing and channel coding (FDD), section 4.7.3B). Code
bit 0 maps to +1 and code bit 1 to -1, so ``C_k = sum over i of s_i * x_i(k)``. The user's
codebook mode (0 to 3) selects the allowed indices. The metric M is the largest ``C_k`` over the
allowed indices, and the decision is the lowest allowed index that reaches M. The codewords, the
meaning of each index and the index set of each mode are listed in *Code tables*. The PRE and
POST codewords are not decoded. The slice evaluates eight codewords a cycle, so one job occupies
it for 6 cycles.

The noise sample input of a HARQ-ACK job is ``A = sum over i = 0..9 of |s_i|``.

CQI/PCI decoding
~~~~~~~~~~~~~~~~

The CQI type of the user (0 to 2) selects the code. Type 0 is the (20,5) code, type 1 the
(20,7) code of MIMO type B (columns 0 to 6 of the (20,10) basis) and type 2 the (20,10) code of
MIMO type A and of the dual-cell composite CQI. The bases ``M(i,n)`` are listed in *Code
tables*. Symbol i has the frame index ``f_i = {M(i,4) .. M(i,0)}`` (column 0 in bit 0)
and the mask vector ``m_i = {M(i,9) .. M(i,5)}`` (column 5 in bit 0), with zeros in the columns
that the type lacks.

For each mask hypothesis h = 0 .. H-1 (H = 1, 4 and 32 for types 0, 1 and 2)::

    F_h[j] = sum over i with f_i = j of r_i * (-1)^popcount(m_i & h)      (0 for unused j)
    G_h[k] = sum over j = 0..31 of F_h[j] * (-1)^popcount(j & k)

``G_h`` is a 32-point fast Hadamard transform of five stages. The metric M is the largest
``G_h[k]``. On a tie the first hypothesis to reach the value wins, and within one transform the
lowest k. The decision is ``a[4:0] = k`` and ``a[9:5] = h``, with the bits above the type's
width zero. Since ``|r_i| <= 512``, every ``F`` and ``G`` fits in 16 bits signed.

The slice runs one hypothesis a cycle, so a job occupies it for H cycles (1, 4 or 32).
The noise sample input of a CQI/PCI job is ``A = sum over i = 0..19 of |r_i|``.

Threshold and noise estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context bank holds one 32-bit word per user and kind, at address {kind, user} (kind 0
HARQ-ACK, 1 CQI/PCI). Bits 31:16 hold the noise estimate N and bits 15:0 the scaled threshold
T, both unsigned. The start word is ``0x0000_0000``.

For every job, with M signed and A unsigned from the slice::

    z      = A - M                       (0 to 20,480, since -A <= M <= A)
    Z      = min(65535, 4 * z)
    T_use  = first ? 0 : T
    dtx    = M < T_use
    N'     = first ? Z : N + ((Z - N) >>> 4)
    scale  = kind ? cqi_scale : ack_scale
    T'     = min(65535, (scale * N') >> 6)

``Z - N`` is formed as a 17-bit signed value and ``>>>`` is an arithmetic shift, so the average
rounds toward minus infinity. The comparison ``M < T_use`` is signed. The unit writes
``{N', T'}`` back to the context. N is therefore the average noise sample with two fraction
bits, and T equals ``(scale / 16) * (N / 4)`` in metric units, so a scale of 16 puts the
threshold at the average noise sample. The scales are 8-bit unsigned values from the live
configuration, read at the decision.

Each context has a first-decision flag (``first`` above). The start-up sweep sets every flag,
and the activation of a user sets the flags of both its contexts. While the flag is set, the
DTX decision uses the start threshold (``T_use = 0``) and not the stored T, which may still
belong to a previous user of the same index, and N' takes the noise sample alone. The unit
reads the flag when it takes the job's result from the slice, and the job's context write
clears it five cycles later. A job whose user is activated after its issue belongs to the
previous user and carries a mark from its issue to its context write. That write leaves the flag
set, so the new user's first decision uses the start threshold whether the job is taken before
or after the activation.

Pipeline and latency
--------------------

Latency is counted from the clock edge that accepts the last beat of a slot (edge B0) to the
edge at which ``res_valid`` is first high, with no other traffic and ``res_ready`` high. Edge
E0 is the edge that loads the scheduler's pick register, three cycles after B0.

=================================================  =========  ============
Event                                              HARQ-ACK   CQI/PCI
                                                              (type 2)
=================================================  =========  ============
beat in the writer's input register (B0)           0          0
position registered                                1          1
bank write command registered, request posted      2          2
pick register loaded, weight address driven (E0)   3          3
weight SRAM read, symbol addresses registered      4          4
first symbol SRAM read, weight word captured       5          5
first symbol word captured                         6          6
second symbol word captured                                   7
lane soft value registered                         12         13
hub register                                       13         14
slice input buffer loaded                          14         15
slice result register                              23         56
threshold unit input register                      24         57
result word register                               25         58
result FIFO output register, ``res_valid`` high    26         59
limit                                              28         64
=================================================  =========  ============

Each lane registers its products and accumulates the four fingers over edges E4 to E8, then
registers the rounded, saturated soft value at E9 (E10 for CQI/PCI). The HARQ-ACK slice takes 9
cycles from its buffer to its result register: six batches of eight codewords, a two-level
maximum tree and the running maximum. The CQI/PCI slice feeds its H hypotheses, one a cycle,
through the frame map (1 stage), the transform (5 stages), a three-stage maximum tree and the
one-cycle running maximum across hypotheses. Its result register is loaded 9 + H cycles after
the buffer, which is 41 cycles for type 2. Types 0 and 1 therefore reach ``res_valid`` at 28
and 31 cycles. The latency run of the testbench measures 26 cycles for HARQ-ACK and 28, 31 and
59 cycles for CQI/PCI types 0, 1 and 2. The margins are 2 and 5 cycles, so at most two stages
can be added to the HARQ-ACK path and five to the type 2 CQI/PCI path.

Occupancy of shared resources per combine:

=========================  ===============================================================
Resource                   Use per combine
=========================  ===============================================================
weight bank                one read, in the cycle after the pick
symbol banks (all ten)     one read cycle (HARQ-ACK, slot 1) or two (CQI/PCI), and one
                           write-back cycle at E9 for slot 1
lanes                      4 cycles (HARQ-ACK, slot 1) or 5 cycles (CQI/PCI), so picks are
                           at least 4 cycles apart, and 5 after a CQI/PCI pick
slice                      6 cycles (HARQ-ACK) or 1, 4 or 32 cycles (CQI/PCI types 0, 1
                           and 2) of input, and one of its two result slots for 10 cycles
                           (HARQ-ACK) or 11, 14 or 42 cycles, from the start of the job to
                           the take of its result
=========================  ===============================================================

A CQI/PCI combine needs five cycles because the capture flops follow the SRAM output, which
changes at every read. Each lane keeps its slot 1 soft value in a 10-bit register of its own.

A slice holds each job from its load until the threshold unit takes the result, in one of its
two buffers until the job starts and then in a result slot. The threshold unit keeps four
context places per slice, one for each job that the slice can hold, so a free slice buffer is
all that the hub needs for a job. A slice starts its next job as soon as the input cycles of
the last one are done and a result slot is free. It takes a HARQ-ACK job every 6 cycles and a
type 2 job every 32, and its two slots allow a type 0 job every 5.5 cycles and a type 1 job
every 7.

Throughput
----------

The worst load is 128 users of CQI type 2 whose slot 2 ends on one boundary. The rake delivers
the last position's four beats per user back to back, one beat a cycle, user by user. The
target is that all 128 CQI/PCI results are accepted within 2,200 cycles of the first of those
beats, with two slices and ``res_ready`` high. That is 128 words of 32 cycles shared by two
slices, with the pipeline. With four slices the target is 1,100 cycles.

Three rates bound the clearance:

* Bank port. Every beat of the last position writes bank 9, and every CQI/PCI combine takes
  all ten banks for two read cycles. The bank therefore serves one user in six cycles (four
  writes and two reads). During the burst ``fin_ready`` falls for part of the time.
* Combiner. The lanes take one CQI/PCI combine every five cycles.
* Slices. Each slice takes a type 2 CQI/PCI job every 32 cycles, so two slices take one user
  every 16 cycles. The shorter jobs of types 0 and 1 leave the limit to the bank port.

The slices are the limit. The first job reaches a slice buffer 18 cycles after the first beat,
and the second about 24 cycles after it. Each slice then runs 64 jobs back to back (2,048
cycles), and the last result leaves 44 cycles after its job starts::

    24 + 63 * 32 + 41 + 3 = about 2,084 cycles

Jobs arrive every six cycles and each slice needs one every 32, so the hub refills a slice's
second buffer long before its current job ends and the slices do not wait. The jobs that are
waiting meanwhile stay pending in the scheduler, which issues them as slice buffers free.

The workload run of the testbench gives every user CQI type 2, the worst load, and measures
the clearance from the first beat of the last position to the last result.

==========  ================  ===================  =====================  ==================
Slices      Limit (type 2)    Estimate, all        Measured (cycles)      Target (cycles)
                              type 2 (cycles)
==========  ================  ===================  =====================  ==================
2           slices (16/user)  about 2,084          2,085                  2,200
4           slices (8/user)   about 1,070          1,073                  1,100
6           bank port         about 820            not run
==========  ================  ===================  =====================  ==================

The two-slice figure is that of the frozen RTL, and the four-slice figure that of the earlier
four-slice build (commit 2143710). With six slices (5.3 cycles a user) the bank port becomes
the limit. A boundary at which all users end slot 0 is limited by the bank port at five cycles
a user (four writes and one read) with any slice count, and so is one at which all users of CQI
type 1 end slot 2, at six cycles a user. The throughput run of the testbench measures them at
665 and 797 cycles.

Every combine must issue before the next slot of the same parity writes its words. A slot 2
word is next written by position 0 of the following sub-frame, one symbol period (256 chips,
10,240 cycles) after the slot's last symbol. The clearance uses about a fifth of that time.

Memories
--------

==================  ===============================  =========  ========================================
Memory              Macro                            Instances  Contents
==================  ===============================  =========  ========================================
symbol bank 0 .. 9  RM_IHPSG13_1P_256x64_c2_bm_bist  10         word {user, parity}: four finger fields
                                                                {I, Q}, or slot 1 soft values in field 0
weight bank         RM_IHPSG13_1P_256x64_c2_bm_bist  1          word {user, parity}: four complex
                                                                weights
context bank        RM_IHPSG13_1P_256x32_c2_bm_bist  1          word {kind, user}: {N, T}
==================  ===============================  =========  ========================================

The 256x64 macro measures 784.48 x 118.78 um (0.093 mm2) and the 256x32 macro
416.64 x 118.78 um (0.049 mm2), 1.07 mm2 for all twelve. Each is single-ported. Every input is
driven through the functional pins: ``A_DLY`` is tied to 1 and all ``A_BIST_*`` pins to 0, so
the read path has no test multiplexer. The BIST uses the same functional pins.

Each symbol bank and the weight bank feed 64 capture flops that load the SRAM output in every
cycle on the free-running clock, with no logic between the pins and the flops. The output of a
macro holds until its next read, so a captured word stays valid until the next combine reads
that bank.

Per cycle, a symbol bank serves a scheduler read before a slot 1 write-back, and a write-back
before a finger write. The weight bank serves a scheduler read before a weight write. The
context bank serves a decision write before a context read.

Clocks and resets
-----------------

==========  ========================  ==============================================
Clock       Frequency                 Drives
==========  ========================  ==============================================
clk_core    153.6 MHz (6.51 ns)       all logic except the ring, all SRAMs
clk_ring    20 MHz (50 ns)            the 1296-bit configuration ring and its update
                                      edge register
==========  ========================  ==============================================

The two clocks are asynchronous. The only crossings are the update toggle and the ring
reset, each through two flops, and the ring contents, which are copied only after the toggle
has been synchronized. The ring is still from the clk_ring edge before the update until at
least two clk_ring cycles after it. The core copies it at most 25.83 ns after the update edge,
both edges taken at the clock pins. At the registers the copy comes at most four core periods
(26.04 ns) after the toggle's clk_ring edge, made up of the 6.51 ns crossing bound, one period
to the first clk_core edge that samples the new toggle surely, and one period each for the
second synchronizer stage and the load. An earlier edge that catches the change may resolve late
to either value, which does not delay the copy further. At the pins the amount by which the
clk_core tree is later than the clk_ring tree comes off, both trees being taken at the same
corner. With the mean arrivals of L29 it is 0.518 ns at slow and 0.210 ns at fast, so the fast
corner binds. The ring is therefore still from at least 50 ns before the
earliest copy to at least 73 ns after the latest one, and the crossing paths only need a delay
bound of one core period, which the constraints set. The live configuration registers are loaded
in one clk_core cycle.

Both resets are asynchronous and active low, asserted at once and released through a two-flop
reset synchronizer in their own domain. Flops that drive SRAM enables, write enables and
addresses are reset synchronously from the synchronized core reset, so an SRAM input never
changes between clock edges.

==================  ===================================  ========================================
Reset               Minimum low time                     Effect
==================  ===================================  ========================================
``rst_core_n``      16 clk_core cycles (105 ns)          Clears all core state, pending work, the
                                                         result FIFO and the live configuration
                                                         (every user disabled, scales 0). Then
                                                         the start-up sweep runs. The ring keeps
                                                         its content.
``rst_ring_n``      4 clk_ring cycles (200 ns), with     Clears the ring, the update toggle and
                    clk_ring running                     the edge register. The live configuration
                                                         and all core work are unchanged.
==================  ===================================  ========================================

The core reset must span the synchronous reset of the SRAM control registers (one edge), the
toggle synchronizer and the history register (three edges) and the release synchronizer, and
16 cycles covers these with margin.

A reset of the ring alone never changes the live configuration. The asserted ``rst_ring_n``
reaches clk_core asynchronously through its reset synchronizer, whose output only the hold count
of the live copy samples. The copy's load enable comes from the hold count and the toggle
registers alone, so a ring reset at a copy edge loads either every live register or none.
Copying is blocked from the second clk_core edge after the assertion, or from the third when the
first edge samples it late. The ring and the toggle have no asynchronous reset. A two-flop copy
of ``rst_ring_n`` in clk_ring clears them synchronously at the second clk_ring edge after the
edge that first samples the reset low, and keeps them cleared until the release has passed the
same two flops. The core keeps copying blocked while either reset is asserted and for three
clk_core cycles after both have been released through their synchronizers. It loads the history
register from the toggle synchronizer meanwhile, so the toggle change caused by the clear never
triggers a copy. The clear comes at most three clk_ring edges after the assertion, or four if
the first sampling edge resolves late, so a reset of 4 clk_ring cycles (200 ns) lasts until the
clear. It comes at least two clk_ring cycles (100 ns) after the assertion, while the last copy
that the reset lets through is loaded at most two clk_core cycles (13 ns) after it, so that copy
reads a ring that is still. The rules for an update in flight at either reset, and for the host,
are in *HS-DPCCH detector ports and registers*, section Resets.

Modes and scan
--------------

==========  ==============================  ==============================================
Mode        Settings                        Clocks
==========  ==============================  ==============================================
func        ``scan_mode`` = 0,              clk_core 6.51 ns, clk_ring 50 ns
            ``scan_en`` = 0
shift       ``scan_mode`` = 1,              both 40 ns (25 MHz)
            ``scan_en`` = 1
==========  ==============================  ==============================================

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``:

=======  ==========  =====================  =============================================
Chain    Clock       Registers              Contents
=======  ==========  =====================  =============================================
0        clk_ring    1,302                  every clk_ring flop, so no lockup latch is
                                            needed
1 to 7   clk_core    2,298 or 2,299 each    the clk_core flops, balanced by location
=======  ==========  =====================  =============================================

Each chain ends on a register with an asynchronous reset that is not the first stage of a
synchronizer, so every ``scan_out`` bit is known after reset. ``scan_out`` is tied low in the
RTL and connected by the stitching step. ``scan_mode`` = 1 holds both synchronized resets
inactive and forces every SRAM enable off, so shifting writes no memory. ``scan_en`` drives the
test enable of every clock gate, which opens the gate during shift. Clock gates are
``sg13g2_slgcp_1`` cells, one per combiner lane and one per slice.

The 187 spare flip-flops (section Spare cells) are in no chain. Their clock, reset and scan
inputs are tied low, so they are not scan-tested until a metal fix puts one to use.

Floorplan
---------

Core size
~~~~~~~~~

The outline is a rectangle 1.6 times as wide (west to east, along the data flow) as it is
tall, at 63% utilization of cells and macros. For a placed area A of cells and macros the core
area is ``C = A / 0.63``, the width ``sqrt(1.6 C)`` and the height ``sqrt(C / 1.6)``. The width
is rounded down to whole 0.48 um sites and the height to the nearest whole 3.78 um row. The
die adds 10.08 um (21 sites) at the west and east and 11.34 um (3 rows) at the south and north
for the pins. The outline is fixed at RTL freeze, and its die area is then held as a goal.

The measured figures are those after detailed placement of the frozen two-slice RTL on an
outline estimated from its synthesized area (2,791.68 x 1,746.36 um):

===============================================  =============================================
Item                                             Value
===============================================  =============================================
standard cells, placed                           2.003 mm2
macros, 11 x (784.48 x 118.78 um) and            1.074 mm2
416.64 x 118.78 um
cells and macros A                               3.077 mm2
core C = A / 0.63                                4.884 mm2
core by the formula                              2,795.4 x 1,747.2 um
core of the floorplan                            2,795.04 x 1,746.36 um (5,823 sites, 462 rows),
                                                 4.881 mm2, 63.0% utilization, 1.600:1
die                                              2,815.20 x 1,769.04 um, 4,980,201 um2
===============================================  =============================================

The locked limits hold the die area as a goal, the maximum of ``die_area_um2`` (4,980,202
um2).

Tiers and channels
~~~~~~~~~~~~~~~~~~

The macros are not rotated by 90 degrees. Their signal pins lie on one long edge and face
the channel of their lanes. They form two facing pairs of tiers, starting 240 um from the west
core edge with 40 um between macros.

===========  ======================================  =========  ====================================
Tier         Position                                Orient.    Macros, west to east
===========  ======================================  =========  ====================================
north outer  against the north core edge             R0         sym0, sym1, sym2
north inner  132.38 um below north outer             MX         sym3, sym4, sym5
south inner  111.80 um above south outer             R0         sym8, sym9, context bank (MX)
                                                                at the east core edge
south outer  against the south core edge             MX         weight bank, sym6, sym7
===========  ======================================  =========  ====================================

The channels are 130 um (north) and 110 um (south) rounded up to whole rows, and every macro
sits on the 0.48 x 0.42 um track grid. A tier of three 256x64 macros spans 2,433 um and ends
121 um short of the east core edge. The context bank stands at the east core edge, 489 um east
of sym9, below the threshold unit. The north channel holds the six lanes of sym0 to sym5, and
the south channel the four lanes of sym6 to sym9 and the weight capture flops. Each bank's 64
capture flops lie in two rows beside its data outputs, since 64 scan flops (about 1,230 um) do
not fit along the 784.5 um edge. The channels also keep room for about 140 hold delay cells
per macro. At 120 and 100 um, the sizes planned with four slices, the lane columns and capture
rows filled the channels next to the pins, and in run L17 a hold cell of the routed repair was
legalized 150 um from its pin (-1.8 ns of setup), so both channels grew by 10 um.

The centre band between the inner tiers is 1,025 um tall. It holds the hub in its middle with
one slice on each side, and the threshold unit and result output at its east end, above the
context bank. The register placement gives each slice a 1,047 um wide field for its transform
columns, after the 240 um west strip, a 160 um hub field and a 300 um field at the east end.
The columns stand in the middle of the band's height, and each slice's logic settles in the
upper 60% of the band around them.

The west strip (240 x 1,746 um, 0.42 mm2) holds the input registers and the weight writer, but
not the scheduler, the ring and its live copy (about 0.45 mm2 placed). These take the lower
third of the band below the slices: the scheduler at its west end, the ring and live copy in
its middle, next to the finger writer, and the threshold unit at its east end. In run L18 the
middle 80% of each unit's cells lay as follows (die coordinates, um):

===================  ==============  ==============
Unit                 x               y
===================  ==============  ==============
combine scheduler    150 to 880      420 to 710
ring and live copy   1,160 to 2,110  380 to 660
finger writer        770 to 1,920    470 to 910
slice 0              190 to 1,190    750 to 1,290
hub                  880 to 1,710    910 to 1,370
slice 1              1,510 to 2,400  720 to 1,270
threshold unit       2,240 to 2,570  350 to 620
result output        2,590 to 2,760  780 to 910
===================  ==============  ==============

The slices, hub, threshold unit and result output have 59,835 cells (0.98 mm2) after
synthesis, about 1.17 mm2 placed, and with the scheduler, ring and live copy the band holds
about 1.6 mm2 of its 2.6 mm2 east of the west strip (62%). The unit picture
(``doc/placement_units.png``) shows the arrangement. Soft values reach the hub through the gaps
of the inner tiers. The weight word is read a cycle ahead of the symbol banks, so its longer
path from the south channel to the north lanes costs no latency.

West pins (finger and weight ports) sit in the middle of the west edge and east pins (result
port) in the middle of the east edge, on Metal3. South pins (ring, resets, scan and BIST) run
along the west strip on Metal2. ``clk_core`` enters on Metal4 through the gap of the south outer
tier nearest the die centre, so the tree starts in the centre band. Signals route on Metal1 to
Metal5.

Spare cells
-----------

Groups of spare cells are spread over the core so that a logic fix found after tape-out can be
made by a change of the metal and via layers alone. Every group holds the same cells:

====================  =====  =============================================================
Cell                  Count  Use
====================  =====  =============================================================
``sg13g2_nand2_1``    1      two-input NAND
``sg13g2_nor2_1``     1      two-input NOR
``sg13g2_a21oi_1``    1      AND-OR-invert
``sg13g2_mux2_1``     1      2:1 multiplexer
``sg13g2_xor2_1``     1      exclusive OR
``sg13g2_inv_1``      1      inverter
``sg13g2_inv_4``      1      inverter for a long wire or a larger load
``sg13g2_buf_1``      1      buffer
``sg13g2_buf_4``      1      buffer for a long wire or a larger load
``sg13g2_sdfrbpq_1``  1      scan flip-flop with asynchronous reset, the kind of every
                             register of the block
``sg13g2_tielo``      3      hold every input of the group low
====================  =====  =============================================================

A group has 13 cells, 47.52 um of row and 179.6 um2, set in two rows of at most 25 um.
Instances are named ``spare_<group>_<cell>``, such as ``spare_12_nand2_1``, and the tie cells
``spare_<group>_tielo_<n>``, each driving the net ``spare_<group>_low_<n>``. Tie 0 holds the five
inputs of the flip-flop (``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B``), so its clock is
still, its reset is asserted and its output is 0 from power-up. Ties 1 and 2 hold the 16 inputs
of the gates, eight each, the fanout limit of the kit's Liberty files. All outputs are left open.
The gates, the tie cells and the tie nets are marked dont_touch, so that repair neither removes
nor resizes them. The flip-flop is not, since the clock tree builder stops on a dont_touch
register, and its tied nets keep repair away from it. The groups are added after scan stitching
and join no chain.

Every logic cell should have a group within about 100 um, so that a fix adds no long wire. A
group at the centroid of the cells of a square tile of side a lies within a/sqrt(2) of the
tile's corners, so tiles of about 150 um keep the corners within 106 um, and a cell near a
corner usually has the group of the next tile nearer still. The core is cut into 19 columns of
147.1 um. The rows follow the floorplan: each SRAM tier and each channel is one row, and the
centre band is cut into seven rows of 146.4 um, 13 rows in all. A channel thus gets one row of
groups along its middle.

The sites are chosen on a first global placement of the logic (``flow/spare_sites.tcl``, the
same placement as the stage that follows), and the timing-driven global placement then keeps
them free as placement blockages. The groups are put into the sites after scan stitching, so
that no logic cell is displaced by a group: in release 1.3 the block's groups, placed after
global placement, displaced the scheduler's cells and cost its paths about 0.2 ns.

The groups are weighted by the cells around them. At the first global placement a tile gets one
group for every 1,400 of its cells, rounded, placed at the centroids of equal parts of its cells,
and a tile of fewer than 700 cells gets none of its own. A pass of coverage then gives every cell
and every point of a 50 um grid off the macros that is still farther than 120 um from all groups
a group at the centroid of the uncovered points around it. A grid point counts only with cells in
its square of the grid or the eight around it, since groups for the empty margins of the core
would take the block over 2% of its cells. The grid covers the places where repair and the clock tree add cells later,
and the ports, whose buffers stand at the pins. A group keeps 20 um from the ends of every macro
and six rows from its long edges, clear of the macro halo, the two capture rows and the row of
SRAM hold cells, and moves to the nearest free side of a keep-out that its centroid falls on.

The timing-driven placement moves cells away from the sites of the first one, and in release 1.4
it left a scheduler cell of the derivative 142 um from its nearest group. The coverage pass
therefore runs again on the timing-driven placement, at 117 um, which leaves 3 um for
legalization and repair: its new sites become blockages and the placement goes on from where it
stands, until a round adds none or after six rounds. In its first round the combine scheduler's
20 worst endpoints of that placement get up to three groups of their own, at the centroids of
their registers, for fixes on its paths. A site whose nearest free spot lies beyond reach of the
cell that asked for it is left out, since it would cover nothing that asked. On the block (run
L28) the first placement gives 163 groups, 67 of them at tile centroids, and the timing-driven
placement 25 more in six rounds, 3 of them beside the scheduler. The 188 groups hold 1.98% of
the cells of the routed block, and no logic cell is farther than 117.0 um from one.

The groups follow the data flow as the units do. The west strip holds the groups of the
writers and input registers, the south channel those of the weight capture and lanes 6 to 9,
the centre band those of the scheduler, the ring and its live copy, the slices, the hub and the
threshold unit, the north channel those of lanes 0 to 5, and the east end, the 121 um east of the
tiers, those of the result output. In run L21, on the routed layout, the groups stood as follows:

=============  ======  ===========  ===============
Region         Groups  Logic cells  Cells a group
=============  ======  ===========  ===============
west strip     22      7,458        339
south channel  16      9,598        600
centre band    121     88,119       728
north channel  18      13,079       727
east end       10      813          81
total          187     119,067      637
=============  ======  ===========  ===============

The west strip and the east end hold few cells over a large area, so they get more groups than
their cells alone would give. A group is counted below with the unit that has the most
synthesized cells among the cells nearest to it. The 13 groups counted with no unit cover empty
places and cells that the layout added.

======================  ======  ========  ==========  =======
Unit                    Groups  % groups  Unit cells  % cells
======================  ======  ========  ==========  =======
decoder slices          81      43.3      52,802      53.3
symbol banks and lanes  38      20.3      18,142      18.3
configuration ring      22      11.8      9,921       10.0
combine scheduler       18      9.6       9,009       9.1
threshold unit          9       4.8       4,873       4.9
result output           4       2.1       1,087       1.1
weight writer and bank  2       1.1       1,015       1.0
finger writer           0       0         1,155       1.2
soft-value hub          0       0         885         0.9
SRAM BIST               0       0         191         0.2
no unit                 13      7.0
======================  ======  ========  ==========  =======

The finger writer, the hub and the BIST have no group of their own, since their cells lie within
reach of the groups of the units around them. Run L21 measured:

=================================================  ==========================================
Figure                                             Run L21
=================================================  ==========================================
groups                                             187, of them 136 at tile centroids and 51
                                                   for coverage
spare cells                                        2,431 (1,870 gates and flip-flops, 561 tie
                                                   cells), 2.00% of 121,498 placed cells
spare area                                         0.034 mm2, 0.69% of the core
utilization of cells and macros                    65.04% (64.29% without spares)
distance from a logic cell to the centre of the    worst 120.7 um, 99th percentile 95.5 um,
nearest group                                      median 55.1 um
logic cells beyond 100 um                          446 of 119,067 (0.37%)
=================================================  ==========================================

``make final`` writes the list of spare cells from the final database
(``build/hsdpcch/spare_cells.txt``, instance, cell and the lower left corner in um), which the
hand-off carries, and ``build/hsdpcch/reports/spare_cells.rpt`` with these figures.

Timing plan
-----------

SRAM figures
~~~~~~~~~~~~

Figures from the kit's Liberty views of the macros, at 0.1 ns transition on the clock and on
the pin, and 5 fF on the data output:

==================================  ============  ============  ============  ============
Pin                                 Setup slow    Hold slow     Setup fast    Hold fast
==================================  ============  ============  ============  ============
``A_ADDR``                          -0.60 ns      0.85 ns       -0.18 ns      0.34 ns
``A_DIN``, ``A_BM`` (256x64)        -0.77 ns      1.00 ns       -0.20 ns      0.35 ns
``A_DIN``, ``A_BM`` (256x32)        -0.69 ns      0.85 ns       -0.17 ns      0.30 ns
``A_MEN``                           0.45 ns       0.38 ns       0.21 ns       0.18 ns
``A_WEN``                           0.44 ns       0.38 ns       0.20 ns       0.17 ns
``A_REN``                           0.12 ns       0.41 ns       0.08 ns       0.19 ns
==================================  ============  ============  ============  ============

The clock-to-output time of ``A_DOUT`` is 5.20 ns at slow (5.23 ns at a 0.19 ns clock
transition) and 1.91 ns at fast for the 256x64 macro, and 5.18 ns and 1.90 ns for the 256x32
macro.

SRAM read path
~~~~~~~~~~~~~~

The SRAM read path binds the design. At slow, with 5% late derate on the macro:

=========================================  ===========
Item                                       ns
=========================================  ===========
period                                     6.51
clock to output (5.20 ns + 5%)             -5.46
capture flop setup (``sg13g2_sdfrbpq_1``)  -0.35
setup uncertainty                          -0.20
clock derate and wire (estimate)           -0.10
margin without an early SRAM clock         0.40
SRAM clock lead (run L16)                  +0.37
margin                                     0.77
=========================================  ===========

The read data therefore goes straight into capture flops placed at the data pins, and the SRAM
clock pins are driven from a branch of the tree that arrives ahead of the register sinks. The
planned lead was 0.3 to 0.5 ns at slow and about 0.15 ns at fast. The lead measured after the
tree over the mean register arrival, with placement parasitics, is:

======  =================  ==========  ==========  ===================
Run     Delay buffers at   Lead slow   Lead fast   Range over the 12
        the branch root                            macros (slow, fast)
======  =================  ==========  ==========  ===================
L1      5                  0.417 ns    0.157 ns    not recorded
L5      4                  0.485 ns    0.198 ns    0.474 to 0.500 ns,
                                                   0.183 to 0.233 ns
L16     4                  0.374 ns    0.139 ns    0.369 to 0.382 ns,
                                                   0.123 to 0.157 ns
======  =================  ==========  ==========  ===================

Runs L1 and L5 are four-slice layouts on the earlier outline, and L16 is the two-slice layout
(runs/runs.rst). The budget above is optimistic by about 0.2 ns. Run L1 measured 0.59 ns of read
slack at slow on its worst bank with a lead of 0.42 ns, 0.23 ns less than the budget gives at
that lead, and run L16 measured 0.55 ns with a lead of 0.37 ns, 0.22 ns less. The margin that
can be counted on is therefore about 0.55 ns.

SRAM input hold
~~~~~~~~~~~~~~~

The 256x64 data and mask pins need 1.00 ns of hold at slow and 0.35 ns at fast. The early SRAM
clock covers part of it, but a register near the macro launches with only about 0.3 ns clock to
output (slow), so data, mask and address inputs launched nearby each get one
``sg13g2_dlygate4sd3_1`` (0.54 to 0.66 ns at slow, 0.24 to 0.29 ns at fast). With the lead of
run L5 (0.485 ns and 0.198 ns), a data input then needs 0.57 ns at slow and 0.20 ns at fast from
its launching clock edge, including the 0.05 ns hold uncertainty, and gets about 0.85 ns and
0.36 ns. Hold repair put a delay cell on 155 SRAM inputs in run L16 (64 in run L5 and 167 in
run L1). The delay
costs no setup, since the address, data and mask setup requirements are negative and these
inputs have several nanoseconds to spare. A macro has 139 such inputs (64 data, 64 mask, 8
address, 3 control), hence the room for about 140 delay cells per macro. The slot 1 write-back
register, about 30 um from its pins, is the tightest case.

Other paths
~~~~~~~~~~~

Every lane registers its products before adding. Each transform stage is one register stage and
the maximum tree compares two levels a cycle. The soft-value broadcast is registered at the hub
and at each slice input, and the weight word at each lane input. Synthesis keeps the lane and
slice hierarchy so that equal pipeline registers are not merged across them.

The combiner and transform pipeline registers are placed in bit-ordered columns before global
placement, with the logic placed around them. The columns keep each transform stage's partners
close and the last stage's crossing, which pairs elements 16 apart, inside the slice. After
detailed placement at least 95% of those registers must lie within two rows and 20 um of their
assigned sites. In run L16 all 6,730 of them (736 capture, 1,450 lane and 4,544 transform
registers) did after detailed placement.

The lane operand select binds the block by construction. Each lane's select gathers its bits
from capture flops spread along the whole 784 um edge of its macro, so the nets from the capture
flops to the select are several hundred microns long, and the routed block meets setup there
only with strong capture flops and a strengthening step in the routed repair. The frozen RTL is
kept, but a derivative should split that wire from the logic. A register stage for each half
of the macro edge, placed at the middle of that half, would leave each register stage with
about 200 um of wire and the select with its logic alone, for one more cycle of symbol-bank
latency on every lane. The HARQ-ACK limit of 28 cycles would then keep one cycle in hand, and
the CQI/PCI limit four.

Port budgets outside the block are 2.9 ns on the west edge, 3.25 ns on the east edge and 20 ns
for the ring, each way. ``fin_ready``, ``wgt_ready`` and ``res_valid`` come straight from
registers, and the west inputs go straight into the writers' input registers.

Setup margin for metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level keeps at least 0.25 ns of setup slack in func at the slow corner, taken as the smaller
of the slacks without fill and with the fill as ground, so that a metal-only fix can join a spare
gate into a binding path. At slow with 5% OCV a two-input NAND of the smallest drive takes about
0.28 ns into 23 fF, the load of 121 um of wire, so the margin covers one small spare gate with a
few tens of micrometres of new wire, and a fix that reaches a farther group must also resize or
buffer. The margin is a goal of each level's sign-off configuration and of
``make check-setup-target``, which reads the run with the fill as ground; the constraints are
not relaxed for it.

The combine scheduler's arbiters read registered requests. Posts reach the pick in the cycle
they are made, so the requests of the next cycle are computed from the finger writer's next
command, the next pending flags and the next active bits, with the banks busy in the next cycle
exactly when ``sym_read_next`` or ``writeback_slot_next`` is set now. ``cfg_drop``, a register
of the live copy, masks the registered requests at their output. No latency changes. The live
copy's ``cfg_drop``, ``cfg_mode`` and ``cfg_type`` registers are read by the scheduler alone and
loaded from the ring on paths with over 2 ns to spare, so placement moves each to the centroid of
its loads.

Estimates before routing take the kit's extraction rules with their capacitance scaled by 1.150,
the median ratio of the slow extraction to the estimate over the routed block's nets of 10 fF or
more (``flow/wire_estimate_factors.txt``, ``make wire-estimate-fit``). The fast corner's ratio of
0.907 cannot be given to the router, which takes one set of rules for every corner. The routed
repair runs in passes of repair, incremental routing, extraction and timing, and stops when a pass
gains less than 0.01 ns or after three passes, keeping the best pass (``flow/eco.tcl``).

Clock tree and port skew for the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register on a port or SRAM path stays within 0.25 ns of their mean clock arrival at every
corner, with and without the fill as ground, half the sign-off bound of 0.5 ns, so that a refill
after a metal-only change cannot reach the bound. The figure is the distance of the farthest
register from the mean, not a spread. It is a goal on ``port_skew_ns`` of each level's
configuration, and ``make check-setup-target`` reads it from the run with the fill as ground
beside the setup slack.

An SRAM blocks Metal1 to Metal4, and Metal5 runs east and west only, so a clock branch between
buffers north and south of a tier is routed round it through the nearest channel, while the tree
builder balances on straight wires. The tree is therefore evened out once more on the global
routes, which take those detours, within its skew limit of 0.15 ns. The SRAM branch is held
through that repair, since its lead on the registers is set on purpose at the clock tree stage.
The routed repair aims at 0.4 ns of setup, because the fill as ground slows a path with long nets
by up to 0.12 ns, and it repairs slew and load after its hold buffers.

Power grid
----------

The grid is built on Metal1 rails, TopMetal1 vertical straps across the whole core and Metal5
horizontal straps across the macros. TopMetal2 is not used. The block's supply pins are its
TopMetal1 straps. The limits are a static drop of 3% per rail at slow (32 mV at 1.08 V) and the
DC current density of the technology LEF (Metal1 1 mA/um, Metal5 2 mA/um, TopMetal1 15 mA/um).

The budget is 300 mW (estimate, 250 mW of cells and 50 mW of SRAMs), 278 mA at 1.08 V over the
4.88 mm2 core. TopMetal1 straps are 2.4 um wide at a 90.24 um pitch, 31 for each net. Each strap
collects 9.0 mA from a 90 um stripe of the 2,795 um wide core. Fed only at its north and south
ends, the worst case, it drops ``I R / 8`` at its centre, with R = 0.021 ohm/sq x 1,746 um /
2.4 um = 15.3 ohm, about 17 mV. Each end carries 4.5 mA against a 36 mA limit. A Metal1 rail
(0.44 um) carries about 20 uA over the 90 um between straps, which drops under 1 mV.

The drops of the block and of the chip's grid add, so the block takes half of the 3% limit,
1.5% (16 mV at 1.08 V), and leaves the other half to the chip. It meets its share only with the
supply fed along its straps, as described below, not from the strap ends alone.

The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run vertically on Metal4. ``VDDARRAY!``
reaches Metal4 only from 45.5 um to 118.8 um of the macro height (in R0), so the Metal5 macro
straps (2 um wide) are placed in pairs at 65 um pitch, which puts at least one pair in each
supply band in both orientations. A macro draws at most 9 mA (a write every cycle), shared by
at least two Metal5 pairs of 4 mA each and the TopMetal1 crossings.

The chip feeds the block from its own TopMetal2 straps, which run horizontally across it and
join the TopMetal1 straps only where they cross them. They are taken as a VDD and a VSS strap
10 um wide, 15 um apart between centres, in pairs every 150 um, the first VDD strap 75 um above
the die's lower edge. TopMetal2 (0.0145 ohm/sq, 16 mA/um) must cover 25 to 70% of the chip's
area, and these pairs take 13% of it, which leaves the rest to the chip's routing and fill. A
chip strap collects the current of a 150 um band of the core, 24 mA at the budget against the
160 mA that 10 um carries, and drops about 12 mV across the 2.8 mm of the block when fed from
both sides. That is the chip's part, within its 16 mV. Between crossings 150 um apart a
TopMetal1 strap drops about 0.1 mV, so the block's own drop stays within its share.

The sign-off configuration feeds each net over the whole length of its TopMetal1 straps, which
carry no current that way. A second configuration therefore feeds each net only at the 372
crossing points, written from the routed DEF, and runs the power and ir checks alone.
``make check-grid-feed`` runs it and judges the current of every segment, the TopMetal1 straps
included, against the DC current density of the technology LEF, and the drop of each rail
against 3%. On the two-slice layout of run L18, at sign-off's typical corner (1.2 V) and the
workload's 69.1 mW, it gave:

==============================  ====================  ====================
Figure                          VDD                   VSS
==============================  ====================  ====================
crossing points                 372                   372
worst drop, fed at crossings    1.12 mV (0.093%)      1.08 mV (0.090%)
worst drop, fed along straps    1.07 mV (0.089%)      1.04 mV (0.086%)
worst TopMetal1 segment         0.29 mA, 0.008 of     0.30 mA, 0.008 of
                                the limit             the limit
worst Metal1 rail segment       0.071 mA, 0.161 of    0.063 mA, 0.143 of
                                the limit             the limit
worst via (Via1 to TopVia1)     0.023 of the limit    0.023 of the limit
==============================  ====================  ====================

The drop lies almost entirely in the Metal1 rails and their vias, so the crossings add only
0.05 mV to it. The workload draws a quarter of the 300 mW budget, so the figures scale by about
four at the budget, which still leaves the block far below its 1.5%.

Metal fill and density
----------------------

The block is handed over filled on the layers that it owns, Metal1 to Metal5 and TopMetal1, so
that its timing is signed off with the fill in place and the chip's fill keeps off its outline.
TopMetal2 stays the chip's: the block draws none, so the kit's TopMetal2 density rules (TM2.c and
TM2.d, global over the chip) can only be met by the chip.

The fill is a stage of the flow, after the routed repair and before the GDS
(``flow/metal_fill.tcl``, ``make metal-fill``), since the kit's fill scripts fill only inside a
seal ring and draw TopMetal1 and TopMetal2 together. It draws the fill into the database from the
project's rules file ``flow/metal_fill_rules.tcl``, whose widths, spaces and densities come from
the kit's fill rules (MFil and TM1Fil) and name them, so the DEF, the extraction, the GDS and the
metal-only procedure see the same shapes. The stage fails if a filled layer gets no shape or any
fill lies above TopMetal1.

==============================  ================================================================
Keep-out                        Where
==============================  ================================================================
pin margin                      fill only inside the core, 10.08 um and 11.34 um from the die
                                edges; on the derivative, Metal3 is filled in the margins too,
                                from 1 um inside the die's edge and 2 um away from each pin
                                shape, since with the core alone its Metal3 ends at 34.28%
                                (D19), under the 35% of M3.j
SRAMs                           their outline and 2 um round it on Metal1 to Metal4 and
                                TopMetal1; Metal5 fill runs over them, since the SRAMs draw
                                Metal1 to Metal4 only and Metal5 would otherwise end near 33%,
                                under the 35% of M5.j
nets of paths under the setup   2 um beside their wires, on the wire's layer and the fill layers
target plus the first round's   next above and below it; 0.33 ns on the block and 0.54 ns on
loss, before fill               the derivative (0.25 ns and release 1.3's losses of 0.080 and
                                0.292 ns)
nets of paths under 0.30 ns     the same band: the stage runs twice, and the first round, timed
with the first round's fill     with its fill as ground, names these nets and those within a
                                tenth of a capacitance or slew limit for the second; 0.30 ns
                                is the target and 0.05 ns for the second round's own fill
==============================  ================================================================

Activ and GatPoly are measured on the merged GDS before any is drawn, as the kit's density deck
counts them. Activ is filled only where it lies under the 35% of AFil.g plus 0.25 points, and
then into the GDS alone (the database has no Activ layer), in the strips between the SRAMs'
halos and the rows, where no cell is: 3,156 squares on the block, whose cells and fill cells
draw 34.97%, and none on the derivative (35.47%). GatPoly (21.9% and 22.0%) needs none.

Sign-off's extraction reads the DEF's wires but not its fill, so timing with the fill in place is
that of a copy of the DEF in which the fill is special wiring of the ground net
(``scripts/grounded_fill_def.py``), the pessimistic case for setup. Hold is judged with and
without the fill, and the smaller slack binds. A path that loses its margin to fill is mended by
the keep-out band above, not by a looser constraint.

Density is judged by the kit's density deck on each level's filled GDS (``make
check-density``), without the extra rules, which run separately. A metal-only change strips the
Metal1 to Metal5 fill, routes, and fills those layers again with the same stage; TopMetal1 fill
and the Activ fill never change (*HS-DPCCH detector integration*, section Metal-only changes).

Sizing parameter
----------------

``NUM_SLICES`` sets the number of decoder slices, 2 to 6. Its value comes from the define
``HSDPCCH_NUM_SLICES`` of the level's design description, which the RTL, the bench and the flow
read alike; where the description sets none, it is 2. No parameter is overridden and no file is
copied for a level. Only the hub, the threshold unit's slice arbiter and the context register
set (four per slice) depend on it besides the slices themselves. The latency does not, while the
clearance of a full boundary scales with it (section Throughput).

A slice synthesizes to about 26,400 cells. With two slices the block has 102,583 cells, the
count nearest the specified size of about 108,000, and clears the worst boundary in 2,085 cycles
against its target of 2,200. Four slices are the derivative ``hsdpcch4`` for a chip that needs
the 1,100-cycle clearance (section Derivative: four slices). *Synthesis size and the number of
decoder slices* records both settings.

Derivative: four slices
-----------------------

The derivative ``hsdpcch4`` is the same RTL with ``HSDPCCH_NUM_SLICES`` = 4, set in
``designs/hsdpcch4.json`` for the RTL and the bench, built with ``make LEVEL=hsdpcch4`` into
``build/hsdpcch4`` and signed off with ``signoff/hsdpcch4.toml``. Its clocks, modes, ports and
their budgets, supply layers, drop limit and latency limits are the block's; its clearance goal
is 1,100 cycles.

Outline
~~~~~~~

The outline follows the rule of section Core size. Run D1 placed the four-slice RTL on an outline
estimated from an earlier four-slice placement (3,231.36 x 2,018.52 um):

===============================================  =============================================
Item                                             Value
===============================================  =============================================
standard cells, placed, without spares           3.067 mm2 (180,745 cells with 3,497 spares)
macros                                           1.074 mm2
cells and macros A                               4.142 mm2
core C = A / 0.63                                6.574 mm2
core by the formula                              3,243.3 x 2,027.0 um
core of the floorplan                            3,242.88 x 2,026.08 um (6,756 sites, 536 rows),
                                                 6.570 mm2, 63.0% utilization, 1.601:1
die                                              3,263.04 x 2,048.76 um, 6,685,186 um2
===============================================  =============================================

The die is held under 6,685,186 um2 by a goal of ``signoff/hsdpcch4.toml``, inside the locked
7 mm2.

Floorplan
~~~~~~~~~

The tiers, channels, pins and clock entry are those of the block (section Tiers and channels).
The tiers start 240 um from the west core edge as before, so on the wider core they end 810 um
short of the east edge, and the context bank, at the east core edge, no longer faces bank 7.
Each bank's lane region and pipeline columns therefore take the shallowest channel of their
tier, since without a facing macro lane 7's channel would reach across the band to the north
inner tier. In run D2, before this rule, the region of lane 7 covered 784 x 1,300 um of the
band, which other cells could not use, and slices 1 to 3 were pushed into the channels and the
east end (-1.95 ns at global route).

The band between the inner tiers is 1,307 um tall. The register placement gives each slice a
field of 636 um: slices 0 and 1 west of a 160 um hub field, slices 2 and 3 east of it, and the
threshold unit and result output in the 300 um at the east end, above the context bank. The hub
sits where its fan-out to the four slices is shortest. Its cells are held in a region of the hub
field, 500 um tall at the middle of the band, during global placement, so that no net between
two hub cells has pins on both sides of an inner tier: in the block some hub gates went north of
bank 3, and their nets to the band were wired round the tier at global route. Since release 1.4
the region holds the block's hub as well, in the gap that the block's register placement
leaves between its two slices. Lane outputs from the north channel still reach the hub across
the tier by design.

Spare cells
~~~~~~~~~~~

The groups are those of section Spare cells, with two settings of the derivative:

* Its tiles get a group for every 1,300 cells.
* A grid point of the coverage pass counts with cells within two squares of the grid, since with
  one square the clock and repair buffers of the west strip, placed after the groups, stood up to
  145 um from a group (run D15).

Up to release 1.4 its coverage pass reached 130 um, as at 120 um without the pass on the
timing-driven placement the larger core took 286 to 298 groups, 2.04 to 2.12% of the cells. Run
D18 has 281 groups (1.98%) at 120 um, and no logic cell farther than 118.9 um from one.

Runs D4 to D9 measured the cost at the slow corner, extracted after the routed repair:

=====  =====================================  ======  ===========  ==========
Run    Groups                                 Groups  Spare cells  Setup (ns)
=====  =====================================  ======  ===========  ==========
D5n    none                                   0       0            +0.194
D4     clear 0.5 ns, 1,000 cells, 120 um      298     2.12%        +0.217
D5     clear 0.3 ns, 1,100 cells, 120 um      291     2.07%        +0.063
D6     clear 0.5 ns, 1,300 cells, 120 um      286     2.04%        +0.294
D7     clear 0.5 ns, 1,200 cells, 120 um      294     2.10%        +0.163
D8     clear 0.5 ns, 1,000 cells, 125 um      291     2.08%        +0.213
D9     clear 0.5 ns, 1,000 cells, 130 um      275     1.97%        +0.099
=====  =====================================  ======  ===========  ==========

Up to release 1.3 a derivative group also kept clear of every cell of a path with less than
0.5 ns of setup slack at global placement, widened by four sites and a row (the "clear" column
below). Since release 1.4 both levels reserve the sites instead (section Spare cells).

The combine scheduler binds in every run, with or without spares, and the spread between runs
(0.06 to 0.29 ns) is that of placement, larger than any cost the groups show. D9 is the layout
of record. Its 275 groups (3,575 cells, 825 of them tie cells) hold 1.97% of 181,932 placed
cells. Groups kept clear of binding paths stand farther from the cells of those paths: the
distance from a logic cell to its nearest group is at most 224 um, 157 um at the 99th
percentile and 59 um at the median, against 121, 96 and 55 um in the block.
