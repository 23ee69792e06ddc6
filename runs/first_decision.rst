First decision of a reassigned user
===================================

The first-decision flag keeps a new user's first decision from the stored threshold of the
previous user of the same index. In release 1.4 a job of the old user that was issued before
the new user's activation, held in a slice behind a full result queue and taken after the
activation, cleared the flag that the activation had set. The directed run ``test=reassigned``
(commit 26d67c9, now part of the ``config`` run) gives user 30 a noisy history and
``ack_scale`` 255, holds its slot 0 job in a slice behind nine others, clears and sets its enable
by two updates, and sends the new user's position 0 beat 4 cycles before ``res_ready`` rises.

On release 1.4's RTL the new user's first HARQ-ACK decision came out DTX, with a metric field
of 14 against the old user's stored threshold of 6,247 (CQI/PCI alike, 39 against 6,343), and
the run failed with 5 errors at 2, 4 and 6 slices.

Cause and fix
-------------

The flag belongs to the context, and the threshold unit spared it only for an activation in
cycles G to G+4 of the job that cleared it. Commit 1352676 carries a mark with the job from its
issue. The scheduler sets it when the job's user is activated while the job is in its stages,
the hub passes it with the context request, and the threshold unit keeps it in the job's place
while the job waits in its slice. A job with the mark leaves the flag set at its context write.
The rule is stated in the specification (Threshold and noise estimate) and in the interface's
table of requests that meet. The bench's prediction now treats a decision as first when an
activation came after the issue of the context's previous job and before its own take.

After the fix the run passes at 2, 4 and 6 slices. The latencies and the clearance are unchanged,
and ``make prove-scheduler`` still passes with the three mark registers in the scheduler.
