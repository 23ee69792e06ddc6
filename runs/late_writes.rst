Writes after the pick
=====================

Release 1.4's scheduler stopped judging writes against a combine at its pick, although the
combine still depends on its words until it reads them and, for slot 1, until its write-back.
The directed run ``test=marks`` (commit 16db447) shows both cases at the ports, at 2, 4 and 6
slices. In the first sweep a CQI/PCI request waits behind a full result queue and the next
sub-frame's finger 0 beat of position 0 is taken a shift of edges after ``res_ready`` rises. In
the second, user 126's slot 1 combine waits behind the slot 1 posts of users 0 to 125 while its
next sub-frame follows, with a pause of 100 to 260 cycles before that sub-frame's slot 1.

Cause
-----

The pending flag was cleared at the pick (E0) and the job's overrun bit taken at E0+1, while the
symbol banks are read at E0+2. A finger write that executed at E0+1 was therefore read without a
mark. The slot 1 write-back at E0+10 wrote field 0 of all ten banks whatever had reached them
since the post, so next sub-frame samples written while the combine waited, or between its read
and its write-back, became soft values, and the next slot 1 combine read those as samples with
no mark on its result.

Fix
---

Commit 23a208e marks a job with a write of its user at E0+1 to a word it reads, and cancels a
slot 1 write-back when a finger 0 write reached the user's slot 1 words between the post and the
write-back (a 128-bit flag set while the combine is pending, then one bit carried with the job).
The cancelled write-back keeps its bank cycle, so ``bank_busy`` and the registered requests are
unchanged. A late finger 0 beat of the combine's own sub-frame cancels it too, so that
sub-frame's CQI/PCI result is now marked incomplete where it was marked overrun. The rule is
given in *HS-DPCCH detector ports and registers*, section Requests that meet, and the bench's
prediction takes it: data that includes a write after the issue must carry overrun, a weight
word accepted up to eight edges after the posting beat may be included without one, and a
finger 0 write to a slot 1 word just after the post clears the modelled slot 1 flag. The first
version fed the gated write-back into the request look-ahead, and
``make prove-scheduler`` failed its induction on it:

::

    scheduler: (UNKNOWN, rc=4)
    failed assertion ... hsdpcch_combine_scheduler.v:535.13-536.109

With the ungated slot in the look-ahead it passes (``scheduler: (PASS, rc=0)``), and
``make prove-scheduler-test`` still finds its counterexample.

Lines of ``test=marks`` at 2 slices, seed 1, before the fix:

::

    pick window, CQI type 0: 28 marked, 1 included without a mark, 2 not seen
    slot 1 write-back, pause 140, sub-frame 1: result fe804c14 is neither marked nor decoded
    from its own samples (007014)
    BENCH FAIL: 19 errors

and after it:

::

    pick window, CQI type 0: 29 marked, 0 included without a mark, 2 not seen
    slot 1 write-back: 10 results of the next sub-frame marked, 31 not marked
    BENCH PASS

Figures
-------

Synthesis of the two-slice block at the slow corner, and the bench in the simulator (seeds 1 to
5 for ``test=marks``, 1 to 3 for the rest after the fix, seed 1 before it) and in Verilator
through the sign-off command's bench check. Before is the RTL of f2db927 with the test of
16db447:

=====================================================  ====================  ====================
Figure                                                 Before                After (23a208e)
=====================================================  ====================  ====================
``test=marks``, 2 / 4 / 6 slices                       19 / 17 / 17 errors   pass / pass / pass
pick-window beats read without a mark, per CQI type    1 (28 or 21 edges)    0
next sub-frame results unmarked and not their own      16 / 14 / 14          0
other runs, 2 and 4 slices                             pass                  pass
other runs, 6 slices                                   ``latency`` fails     ``latency`` fails
bench in Verilator, ``hsdpcch`` and ``hsdpcch4``       14 of 15 items        15 of 15 items
``test=marks`` in Verilator, wall time                 n/a                   1.9 s and 1.2 s
lone HARQ-ACK and CQI/PCI latency (cycles)             26 and 59             26 and 59
clearance, 2 and 4 slices (cycles)                     2,085 and 1,073       2,085 and 1,073
scheduler cells                                        13,299                13,848
scheduler registers                                    1,625                 1,757
block cells without macros                             103,607               104,968
spare at 6.51 ns by the synthesis estimate             0.03 ns               0.03 ns
=====================================================  ====================  ====================

The synthesis estimate's latest path moved from a slice to ``cfg_drop`` into ``pick_user``, a
path the change does not touch. The new registers' inputs have 2.4 to 3.8 ns of slack in the
synthesis timing, and the banks' ``writeback_active`` 2.7 ns.

Not checked
-----------

No layout was run, so the 0.25 ns setup margin after layout is not confirmed for this change,
and the derivative was not synthesized. Mutant and coverage runs were not made. The bench's
slot 1 model takes the write-back to follow the post within 64 edges, so ``test=marks`` checks
the CQI/PCI results of its waiting user itself. At 6 slices ``test=latency`` fails before and after
(``user 44: no CQI/PCI job posted`` and 12 missing results), which is outside this change.
