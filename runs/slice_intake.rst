Slice intake
============

Release 1.4's two slices cleared a boundary of short jobs well behind the bank port. The
directed run ``test=throughput`` (commit 8f99137, now part of the ``boundary`` run) enables all
128 users with one offset, sends every position of slot 0 but the last and drains it, and then
sends the four beats of position 9 of every user back to back with ``res_ready`` high. It
repeats the same at the end of slot 2 with CQI type 1 for every user. Each limit is the bank
port's bound for the boundary (five cycles a user for slot 0, six for slot 2) plus the lone
latency and 8 cycles.

Cause
-----

The threshold unit kept two context places a slice, one for each slice buffer, and the hub
offered a slice only while the place of a free buffer was open. A place closed with the credit
at the pick, about ten cycles before the job reached the hub, and opened again only when the
threshold unit took the job's result, about 23 cycles for a HARQ-ACK job. With two slices the
four places passed one job every 5.75 cycles, so each slice started a 6-cycle HARQ-ACK job only
every 11.5 cycles, even though its buffer was free again at the start of the job.

Fix
---

Commit 613736c gives every job that a slice can hold a place of its own: four a slice, for its
two buffers and its two result slots. The hub's credit counts free buffers alone, the hub
registers each slice's lowest free place with the load and sends it one-hot, and the slice
carries the place with the job to its result. The threshold unit keeps a context's decisions in
order by recording, for each new job, the newest job of the same context and holding the new
one while that job holds its place. The rule is stated in the specification's occupancy table
and the paragraph after it.

=========================================  ========  ========  ========
Boundary, two slices (cycles)              before    after     limit
=========================================  ========  ========  ========
slot 0, 128 users, HARQ-ACK                758       665       674
slot 2, 128 users, CQI type 1              921       797       807
slot 2, 128 users, CQI type 2 (workload)   2,085     2,085     2,200
=========================================  ========  ========  ========

With four and six slices both short boundaries took 665 and 797 cycles before and after. The
latencies stay at 26 and 59 cycles. Synthesis gave the block 104,746 cells against 103,607
(+1.1%) and the derivative 160,412 against 157,303 (+2.0%), most of it in the threshold unit.

Open
----

Each slice still holds its results in two slots, from the start of a job to the take of its
result, so one slice takes a CQI type 0 job at most every 5.5 cycles and a type 1 job every 7,
not every 1 and 4 cycles of its input. Two slices together take a type 1 job every 3.5 cycles,
faster than the bank port's 6, so both boundaries above are limited by the bank port. In a
mixed boundary at two slices (64 users of CQI type 2 and 64 ending slot 0) the clearance went
from 1,557 to 1,346 cycles. A variant with four result slots and six places a slice reached
1,119 cycles in the same trial, for about 3,100 more cells on the block and 6,000 on the
derivative, and was not taken. Jobs also start and leave a slice in load order, so a HARQ-ACK
job can wait behind a type 2 job while the HARQ-ACK engine is idle.
