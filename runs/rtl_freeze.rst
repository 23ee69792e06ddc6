RTL freeze and outline
======================

The RTL is frozen at commit 0a3759e, with two decoder slices. It was first frozen at a7d5440
with four. The last changes before the freeze were called for by
runs and checks:

=======  ===========================================  ==========================================
Commit   Change                                       Reason
=======  ===========================================  ==========================================
5d99b82  lane operands shifted instead of selected,   routed setup -0.285 ns at slow in L6
         self-test compare reduced before the select
a7d5440  slice fields written with constant           the design as synthesis reads it failed
         part-selects                                 the workload run in the mutant check
=======  ===========================================  ==========================================

After the first freeze:

=======  ===========================================  ==========================================
Commit   Change                                       Reason
=======  ===========================================  ==========================================
0a3759e  ``NUM_SLICES`` = 2                           157,345 cells with four slices against the
                                                      specified size of about 108,000; two give
                                                      102,583 and meet the clearance goal of
                                                      their size (2,200 cycles)
0a3759e  the first-decision flag stays set when its   review finding DR-17: an activation in the
         user is activated while an older decision    five cycles between the flag's read and
         is in flight                                 the context write was lost
=======  ===========================================  ==========================================

A later RTL change needs a reason from a report, a review or a failing test, and is recorded
here:

=======  ===========================================  ==========================================
Commit   Change                                       Reason
=======  ===========================================  ==========================================
ff688b5  the scheduler's arbiters read requests       release 1.3 sign-off path report, func at
         registered a cycle ahead from the finger     slow: the 16 worst block endpoints
         writer's next command, the next pending      (+0.061 ns) are scheduler registers
         flags and the next bank-busy flag; the       launched from ``cfg_drop``, ``wr_addr``
         writer gives its next command                and ``bank_busy``, about 25 gates before
                                                      the pick (``runs/setup_margin.rst``)
82b1ff4  the live copy's load enable is blocked from  ``test=ring_reset_copy`` and ``make
         the hold count alone, not from the core-     check-copy-enable`` failed: a ring reset at
         side ring reset synchronizer's output        the copy edge could load some live
                                                      registers and not others
                                                      (``runs/ring_reset_copy.rst``)
1352676  a job issued before its user's activation    ``test=reassigned``: the write of a job
         never clears the first-decision flag: the    held in a slice and taken after its user's
         mark goes with the job from the scheduler    activation cleared the flag, and the new
         through the hub and its slice buffer         terminal's first HARQ-ACK and CQI/PCI
                                                      decisions were DTX against the old
                                                      terminal's threshold
23a208e  a write at the edge after a combine's pick   ``test=marks`` on release 1.4's RTL: a
         marks it, and a finger 0 write to a slot 1   beat read without a mark in the cycle
         word between the post and the write-back     after the pick, and next sub-frame
         cancels that write-back                      results decoded from soft values without
                                                      a mark (``runs/late_writes.rst``)
f217ffe  a start is judged with the enable read       ``test=activation``: a position 0 beat
         with its offset, and a drop of its user      of the old offset one or two edges before
         before the bank write cancels it             the copy activated its user under the new
                                                      offset (``runs/activation_copy.rst``)
613736c  four context places a slice, one for each    ``test=throughput``: two slices cleared
         job it holds, so that the places no longer   the slot 0 boundary of 128 users in 758
         hold back its intake; the hub sends the      cycles and the CQI type 1 boundary in
         place with the job                           921, against about 670 and 800 at the
                                                      bank port (``runs/slice_intake.rst``)
=======  ===========================================  ==========================================

Each change keeps every latency: the bench measures a lone HARQ-ACK at 26 cycles and a lone
CQI/PCI job at 59, and the block clears 128 users of CQI type 2 in 2,085 cycles. The slice intake
change takes the slot 0 and CQI type 1 boundaries of two slices to 665 and 797 cycles. ``make
prove-scheduler`` proves by induction over the writer and the scheduler that each registered
request equals the request of the present state for every user that is not dropped, with the
scheduler's first-decision marks and late-write flags in place.

Outline
-------

Two slices
~~~~~~~~~~

Run L10 placed the two-slice RTL on an outline estimated from its synthesized area (2,791.68 x
1,746.36 um):

=====================================  ================
Item                                   Area
=====================================  ================
standard cells after placement repair  2.003 mm2
twelve macros                          1.074 mm2
total                                  3.077 mm2
core at 63% utilization                4.884 mm2
=====================================  ================

At 1.6:1 this is 2,795.4 x 1,747.2 um. Rounded to 5,823 sites and 462 rows the core is 2,795.04 x
1,746.36 um (4.881 mm2, 63.0%, 1.600:1), and with the same pin margins the die is 2,815.20 x
1,769.04 um or 4,980,201 um2, held as the maximum of ``die_area_um2`` (4,980,202). Run L18
placed the frozen RTL on it with +0.256 ns of setup at slow and every one of the 6,730
pipeline registers within two rows and 20 um of its site.

Four slices
~~~~~~~~~~~

Run L8 placed the frozen RTL on the earlier 3,219.84 x 2,010.96 um core (``make place``):

=====================================  ================
Item                                   Area
=====================================  ================
standard cells after placement repair  3.037 mm2
twelve macros                          1.074 mm2
total                                  4.111 mm2
core at 63% utilization                6.526 mm2
=====================================  ================

At 1.6:1 a core of area C is ``sqrt(1.6 C)`` wide and ``sqrt(C / 1.6)`` tall, 3,231.4 x
2,019.6 um. Rounded to 6,732 sites of 0.48 um and 534 rows of 3.78 um it is 3,231.36 x
2,018.52 um (6.523 mm2, 63.0%, 1.601:1). The die adds 10.08 um at the west and east and
11.34 um at the south and north, 3,251.52 x 2,041.20 um or 6,637,003 um2, which the sign-off
configuration holds as the maximum of ``die_area_um2``. Placed setup in L8 was +0.441 ns at
slow, and 11,273 of 11,274 pipeline registers (99.99%) lay within two rows and 20 um of their
sites.

Four-slice derivative
~~~~~~~~~~~~~~~~~~~~~

The RTL of the derivative ``hsdpcch4`` is the block's, with ``HSDPCCH_NUM_SLICES`` = 4 from its
design description; the define replaced the parameter's fixed value in ``rtl/hsdpcch.v`` and
changed no logic at two slices (the block's synthesized netlist and routed DEF are byte for
byte those of release 1.1). Run D1 placed it on the outline above, which the flow and the RTL
have since outgrown: 3.067 mm2 of cells without spares and 1.074 mm2 of macros, 4.142 mm2,
give a core of 3,242.88 x 2,026.08 um (6,756 sites, 536 rows, 63.0%, 1.601:1) and a die of
3,263.04 x 2,048.76 um, 6,685,186 um2 (plan, section Derivative: four slices). The
derivative's outline is fixed at that size from the commit that carries it into
``flow/floorplan.tcl`` (release 1.2), and ``signoff/hsdpcch4.toml`` holds its die area as the
maximum of ``die_area_um2``, inside the locked 7 mm2. The earlier figures above stay as the
record of L8.
