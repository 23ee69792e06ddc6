HS-DPCCH detector ports and registers
=====================================

``hsdpcch`` takes finger beats and weight words on two valid/ready ports at its west edge and
delivers result words on a third at its east edge, all in ``clk_core``. Its per-user
configuration arrives over a serial ring in ``clk_ring``. The arithmetic behind the metric,
decision and threshold is given in *HS-DPCCH detector block specification*, section Function,
and the code tables in *Code tables*.

Ports
-----

=================  =====  =====  ========  ===================================================
Port               Dir    Width  Clock     Description
=================  =====  =====  ========  ===================================================
``clk_core``       in     1                core clock, 153.6 MHz
``clk_ring``       in     1                ring clock, 20 MHz or slower, asynchronous to ``clk_core``
``rst_core_n``     in     1                core reset, asynchronous, active low
``rst_ring_n``     in     1                ring reset, asynchronous, active low
``fin_valid``      in     1      core      finger beat offered
``fin_ready``      out    1      core      finger beat can be accepted
``fin_user``       in     7      core      user 0 to 127
``fin_finger``     in     2      core      finger 0 to 3
``fin_symbol``     in     5      core      symbol index 0 to 29 in the cell's sub-frame timing
``fin_last``       in     1      core      last finger of this symbol for this user
``fin_i``          in     8      core      I sample, two's complement
``fin_q``          in     8      core      Q sample, two's complement
``wgt_valid``      in     1      core      weight word offered
``wgt_ready``      out    1      core      weight word can be accepted
``wgt_addr``       in     8      core      {user[6:0], slot parity}
``wgt_data``       in     64     core      four complex weights
``res_valid``      out    1      core      result word offered
``res_ready``      in     1      core      result word can be accepted
``res_data``       out    32     core      result word
``ring_data_in``   in     1      ring      serial configuration input
``ring_shift``     in     1      ring      shift enable
``ring_update``    in     1      ring      copy request, acts on a rising edge
``ring_data_out``  out    1      ring      serial output, ring bit 0
``scan_en``        in     1                scan shift enable, opens every clock gate
``scan_mode``      in     1                scan test mode
``scan_in``        in     8                scan chain inputs
``scan_out``       out    8                scan chain outputs
``bist_start``     in     1      core      a rising edge starts the SRAM BIST
``bist_done``      out    1      core      BIST finished
``bist_fail``      out    1      core      a macro failed, valid while ``bist_done`` is high
=================  =====  =====  ========  ===================================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

Handshakes
----------

The finger, weight and result ports use valid and ready. A word is transferred at a rising
edge of ``clk_core`` at which valid and ready are both 1. Once the source raises valid, it must
hold valid and the data unchanged until the transfer. The design relies on this and does not
check it. ``fin_ready``, ``wgt_ready`` and ``res_valid`` are driven directly by registers.

``res_valid`` stays high with ``res_data`` unchanged until the word is accepted, unless a core
reset or a BIST withdraws it.

Finger beats
------------

Each beat carries one sample of one finger of one symbol. Every user has a live configuration
of enable, offset (0 to 29), codebook mode (0 to 3) and CQI type (0 to 2), loaded from the
configuration ring. The beat is placed as follows::

    p    = (fin_symbol - offset) mod 30     position in the user's sub-frame
    bank = p mod 10
    slot = p div 10                          0, 1 or 2
    word = {fin_user, slot[0]}               8-bit address
    bits [16f+15:16f+8] = fin_i,  bits [16f+7:16f] = fin_q,   f = fin_finger

Only the 16-bit field of the beat's finger is written. A ``fin_symbol`` of 30 or 31, and an
offset of 30 or 31, give undefined results. The offset used is the one that is live when the
beat's position is computed, one cycle after the beat is accepted.

Every user has an active bit. A beat with p = 0 sets it when the user's enable, as it was in the
cycle in which the beat's position was computed, is 1 and the bit
is 0. This activation also sets the first-decision flags of both of the user's contexts. A beat
of an active user with bank 9 and ``fin_last`` = 1 posts a combine request for its user and
slot. Beats of an inactive user are written to the banks but post nothing. Activation and
posting are judged when the beat's bank write executes, and a copy that changes the user's
enable or offset after the position was computed, up to the cycle of the bank write, cancels
the activation. The active bit is cleared by a drop
(section Configuration changes), by a core reset and by a BIST.

The rake must write every finger of every symbol. A finger that is absent must be written as
zero, because the combine always sums all four fields as they stand in the bank. ``fin_last``
must mark the last beat of the user's symbol. A beat of a position that arrives after the beat
that posted the slot's combine can reach the bank after the combine has read it.

``fin_ready`` is low when the writer's input queue (two beats) is full, which happens when bank
writes wait behind combine reads and write-backs, and in the cases of section Readiness. Reads
and write-backs take the banks for at most three cycles in a row (a slot 1 write-back next to the
two reads of a CQI/PCI combine), so apart from the cases of section Readiness ``fin_ready`` is
low for at most three consecutive cycles.

Weights
-------

``wgt_addr`` selects the weight word of one user and slot parity. Parity 0 serves slots 0 and
2, parity 1 serves slot 1. Finger f of ``wgt_data`` occupies bits [16f+15:16f], with ``w_i`` in
bits [16f+15:16f+8] and ``w_q`` in bits [16f+7:16f], both two's complement.

Accepted words enter a two-entry queue and are written to the weight bank in the order
accepted, in any cycle in which no combine reads the bank. ``wgt_ready`` is low while the queue
is full, and in the cases of section Readiness. A combine reads the weight bank in a single
cycle and combines are issued at least four cycles apart, so apart from the cases of section
Readiness ``wgt_ready`` is low for at most one cycle at a time.

The weight word of a slot must be accepted no earlier than the first beat of the slot's first
position (p = 10 x slot, any finger) and no later than the beat that posts the slot's combine
request. A word accepted in this window reaches the bank before the slot's combine reads it
and never marks that combine. Like the slot's own beats, it marks the previous slot of the same
parity if that combine is still waiting. A word accepted outside the window can replace the
weights of a combine that is still waiting, and that combine's result is then marked overrun
(section Result flags).

Results
-------

============  ==========================================================================
Bits          Field
============  ==========================================================================
31            kind: 0 HARQ-ACK, 1 CQI/PCI
30:24         user
23            dtx: the metric is below the user's threshold
22            overrun: a write reached a word of this job, or of the slot 1 combine
              whose soft values it read, while that combine was waiting
21            incomplete: the CQI/PCI combine was issued while the user's slot 1 flag
              was 0 (section Result flags), always 0 for HARQ-ACK
20:10         metric, ``M >> 3`` clamped to 0 to 2047 (0 for negative M)
9:0           decision: HARQ-ACK codeword index in bits 5:0 with bits 9:6 zero,
              CQI/PCI information bits ``a[9:0]``
============  ==========================================================================

A slot 0 combine gives one HARQ-ACK result and a slot 2 combine one CQI/PCI result. A slot 1
combine gives no result. Results of one user and kind leave in sub-frame order. Any other order
is free.

With ``res_ready`` held high, a result word is offered at most 2,079 cycles after the acceptance
of the beat that posted its request, and at most 1,065 cycles in ``hsdpcch4``. This is the wait
of a request on a boundary of 128 users of CQI type 2 whose posting beat is accepted right after
the first one and which finds all other users ahead of it in the rotation (section Result
flags), so that its job is the last the slices start. The first job starts 15 cycles after the
first posting beat, the N slices take their first jobs 5 cycles apart and then run 32-cycle jobs
back to back, and a word is offered 44 cycles after its job starts, which gives
14 + 5 (N - 1) + 32 (128 / N - 1) + 44 cycles.

When ``res_ready`` stays low, the result FIFO (8 words) fills, the slices hold their results
and slot 0 and slot 2 combines wait. The ports keep accepting beats and weights, and slot 1
combines go on.

A slot 1 request is issued at most 1,279 cycles after it is posted, at both levels, with
``res_ready`` high or low and the slices full or filling, unless its user is dropped or a core
reset or a BIST clears it. A waiting slot 1 request can always be issued, so a combine is issued
in every cycle that the spacing allows. The first issue comes no later than the fourth cycle
after the post. The next ones follow 4 cycles apart, or 5 after a CQI/PCI combine and where a
combine issued eight cycles after a slot 1 combine would read the banks in that combine's
write-back cycle, so never more than 5 cycles apart. Each of the 127 other users is issued at
most once before the rotation reaches the request's user, so the request is issued within 128
issues, at most 4 + 127 x 5 = 639 cycles after its post. When the rotation reaches the user
while a slice can take a job and the user's slot 0 request is waiting as well, the slot 0
combine goes first and the slot 1 request waits one more round, at most 4 + 255 x 5 = 1,279
cycles in all. In the cell's sub-frame timing a user posts one slot 0 request per sub-frame, so
this happens at most once in a wait, and each further slot 0 request of the same user issued
ahead of it would add up to 640 cycles. Once the slices are full, slot 1 requests are the only
ones issued, and they follow 4 and 5 cycles apart in turn, so the wait is then at most
4 + 64 x 4 + 63 x 5 = 575 cycles.

Result flags
------------

The design keeps a pending flag for each user and slot (384 flags), and beside each its own
overrun bit. The pending flag is set when the request is posted and cleared when the combine is
issued or the user is dropped. Waiting requests are issued in rotating order of user, not in the
order posted. After each issue the search starts at the next higher user, wrapping from user 127
to user 0, and of a user's waiting requests the lowest slot that can be issued goes first, one at
each of the user's turns. A request posted just after the search has passed its user waits for
every other user with a waiting request.

The overrun bit is read when the combine is issued and goes with that job to its result, so the
mark lands on the result of the combine whose words were overwritten. A write, from a finger beat
or from the weight queue, marks every waiting combine that reads the word:

=================================  =================  ====================================
Write                              Word               Waiting combines marked
=================================  =================  ====================================
finger write, any finger           {user, 0}          slots 0 and 2
finger write, finger 1, 2 or 3     {user, 1}          slot 1
finger write, finger 0             {user, 1}          slots 1 and 2
weight write                       {user, 0}          slots 0 and 2
weight write                       {user, 1}          slot 1
=================================  =================  ====================================

The slot 2 combine reads field 0 of the slot 1 words, hence the third row. A write is judged in
the cycle in which it writes its bank, and a combine waits from its post until it reads the
banks (section Requests that meet). A request posted for a slot whose combine is still pending
leaves one job, marked as overrun.

Each user also has a slot 1 flag and a slot 1 overrun bit. When the write-back of the user's
slot 1 combine is written to the banks, the flag is set and the overrun bit takes that
combine's overrun bit. Both are cleared by a finger 0 write to a slot 1 word of the user, by
the issue of the user's slot 2 combine, by a drop, by a core reset and by a BIST. A slot 2
combine issued while the slot 1 flag is set gives a result whose overrun bit is the OR of its
own overrun bit and the slot 1 overrun bit. A slot 2 combine issued while the flag is 0 gives a
result marked incomplete, which is still decoded from the slot 1 words as they stand. A user's
slot 2 combine can be issued while its slot 1 combine is in flight, before the write-back, and
its result is then marked incomplete. A slot 1 combine gives no result of its own.

Configuration ring
------------------

The ring is a 1296-bit shift register R in the clk_ring domain. At a ``clk_ring`` edge with
``ring_shift`` = 1, R takes ``{ring_data_in, R[1295:1]}``, and ``ring_data_out`` shows R[0].
The first bit shifted in therefore ends in R[0] after 1296 shifts, and the host sends user 0's
enable first and ``cqi_scale[7]`` last.

=================  =======================================================================
Bits of R          Field
=================  =======================================================================
10u+9 : 10u+8      CQI type of user u (3 is treated as 2)
10u+7 : 10u+6      codebook mode of user u
10u+5 : 10u+1      offset of user u (0 to 29)
10u                enable of user u
1287:1280          ``ack_scale``, unsigned
1295:1288          ``cqi_scale``, unsigned
=================  =======================================================================

u runs from 0 to 127. ``ring_update`` is sampled by ``clk_ring``. At its rising edge the whole
of R is copied into the live configuration in clk_core, in one cycle, a few ``clk_core``
cycles later. The host must not assert ``ring_shift`` at the edge that samples the rising edge
of ``ring_update`` nor at the two edges after it.

Configuration changes
---------------------

A copy applies to all users at once. Each change of a user's fields has the following effect:

==========================================  ==============================================
Change                                      Effect
==========================================  ==============================================
enable 0 to 1                               The user becomes active at its next beat with
                                            p = 0.
enable 1 to 0                               Drop.
offset changed, enable stays 1              Drop if the user is active. The user becomes
                                            active again at its next p = 0 beat under the
                                            new offset.
offset changed, user inactive               The new offset applies to the following beats.
codebook mode or CQI type changed           Applies to combines issued after the copy. A
                                            combine issued earlier keeps the value it was
                                            issued with.
``ack_scale`` or ``cqi_scale`` changed      Applies to decisions made after the copy.
==========================================  ==============================================

A drop clears the user's active bit, its three pending flags with their overrun bits, and its
slot 1 flag and slot 1 overrun bit, in the cycle of the copy. Combines already issued complete
and deliver their results. A host that wants whole sub-frames under the new settings clears
the user's enable in one update and writes the new offset, mode or type with the enable in a
later one.

Resets
------

Each reset must be held low for at least its minimum time, given with what each reset clears in
*HS-DPCCH detector block specification*, section Clocks and resets.

After ``rst_core_n`` is released, the threshold unit writes the start word into all 256 context
words, one a cycle, and sets all first-decision flags. The ports stay not ready until this
sweep ends. ``fin_ready`` and ``wgt_ready`` rise together 262 ``clk_core`` cycles after the first
``clk_core`` edge that samples the release of ``rst_core_n``. A core reset clears the live
configuration but not the ring, so the host issues ``ring_update`` again, without shifting,
to restore the users.

A reset of the ring alone clears R and never changes the live configuration. The decisions of
configured users and all core traffic continue unchanged. The host must shift the whole ring
again before its next ``ring_update``, since an update of the cleared ring disables every
user. The ring is cleared at every ``clk_ring`` edge from the second edge after the one that
first samples ``rst_ring_n`` low up to the edge after the one that first samples its release,
and a shift at those edges is lost. The first shift that takes effect is at the third edge
after the release. A rising edge of ``ring_update`` is detected only if ``ring_update`` is low
at that third edge or later. The host may shift from the fourth ``clk_ring`` edge after the
release on and keeps ``ring_update`` low up to and including that edge, which leaves one edge
for a late sampling of the release.

An update whose rising edge falls during either reset is lost. An update in flight when a
reset is asserted is either copied whole or lost. A core reset loses it at once. A ring reset
lets a copy at the first ``clk_core`` edge after its assertion through, and one at the second
edge only when the first edge sampled the assertion late. From then on the core makes no copy
while either reset is asserted and for three ``clk_core`` cycles after both have been released
through their synchronizers. A lost update must be issued again.

BIST
----

A rising edge of ``bist_start``, sampled by ``clk_core``, starts the BIST unless a BIST or the
start-up sweep is running, in which case it is ignored. A rise sampled at the last edge of the
start-up sweep starts a BIST, and the ports can then be ready for one cycle. A beat or weight
taken in that cycle is discarded. A rise sampled during a BIST, up to the edge at which
``bist_done`` rises, is ignored. The BIST discards all work in flight: pending and overrun flags,
active bits, slot 1 flags, combines in the lanes, the hub, the slice buffers and pipelines, the
threshold unit and the result FIFO. It leaves the ring and the live configuration alone, and an
update whose copy falls during a BIST is copied as usual. A March C- test then runs on all
twelve macros in parallel through their functional pins, with all-zero and all-one words::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

Each read is compared with the expected word at the bank's capture flops. The start-up sweep
follows. Then ``bist_done`` rises, and ``bist_fail`` is 1 if any comparison failed.
``fin_ready`` and ``wgt_ready`` rise one cycle after ``bist_done``.
``bist_done`` stays high until the next ``bist_start`` rising edge or core reset. A core reset
during the BIST ends it.

After a BIST every symbol and weight word is zero, so the weights, and the symbols of any slot
in progress, must be written again. Users become active again at their next p = 0 beat.

Readiness
---------

=========================================  ===========  ===========  ===========  ===========
Condition                                  fin_ready    wgt_ready    res_valid    bist_done
=========================================  ===========  ===========  ===========  ===========
``rst_core_n`` low                         0            0            0            0
start-up sweep                             0            0            0            0
BIST, including its sweep                  0            0            0            0
``rst_ring_n`` low                         unaffected   unaffected   unaffected   unaffected
=========================================  ===========  ===========  ===========  ===========

A beat, weight or result that was transferred before a core reset or BIST took effect is
discarded with the rest of the work. A result that was accepted has left the block. A BIST
takes effect at the second ``clk_core`` edge after the one that samples the rise of
``bist_start``. A transfer can still complete at the first of these edges, and none completes
from the second on.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - finger write and combine read, one bank, one cycle
     - The read goes first and the write waits. If the writer's queue fills, ``fin_ready``
       falls.
   * - finger or weight write to a word that a combine reads
     - The combine is issued at the edge that registers its pick, reads the weight bank at the
       next edge and the symbol banks at the edge after. A write that executes while the
       combine is pending, or at the edge after the issue, is included in the combine and marks
       it overrun. A later write is not seen. A weight word accepted up to two edges after the
       posting beat, or later while that beat waits for its bank, can reach the weight bank
       before the beat reaches its own, and is then included without a mark. A word accepted
       in the window of section Weights never meets its own slot's pending combine.
   * - slot 1 write-back and finger writes
     - The write-back goes first in its cycle and the finger write waits. Writes to one word
       apply in the order they reach the bank. The write-back changes field 0 only. A finger 0
       write to the word after it replaces that bank's soft value and clears the slot 1 flag.
       A finger 0 write to a slot 1 word of the user between the post of its slot 1 combine
       and the write-back cancels the write-back. Every bank then keeps field 0 as written, the
       slot 1 flag stays clear, and the cancelled write-back still takes its cycle of the banks.
   * - two finger writes to one word
     - Applied in the order accepted. Different fingers use different fields.
   * - weight write and weight read
     - The read goes first and sees the old word. The write follows in the next free cycle.
   * - request posted while the same slot is pending
     - One job, marked overrun.
   * - drop and the user's combines
     - Pending combines are removed. Issued combines complete with results.
   * - activation and a job of the same user in flight
     - An activation acts in the cycle after its beat's bank write executes. The threshold
       unit reads a context's flag in the cycle in which it takes a job's result from the slice
       (cycle G), and the job's context write clears the flag at the end of cycle G+5 unless
       the job's user was activated after the job was issued. The decision is first if an
       activation came after the issue of the context's previous job and before cycle G. An
       activation in cycle G or later leaves the flag set for the next job of the context.
   * - context read and decision write
     - The write goes first and the read waits for a free cycle. A decision write to a context
       also updates every waiting job's copy of it, so a later job of the same user and kind
       sees the earlier job's update.
   * - context sweep and context accesses
     - No job exists during the sweep, so they never meet.
   * - BIST and traffic
     - All work in flight is discarded (section BIST). ``bist_start`` during a BIST or a sweep
       is ignored.
   * - ring update and either reset
     - The update is copied whole or lost (section Resets).
   * - ring reset and the live configuration
     - The live configuration is unchanged (section Resets).
   * - two results of different users, or of different kinds
     - Order free.
   * - two results of one user and kind
     - Sub-frame order.
