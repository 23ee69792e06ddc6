Activation across a configuration copy
======================================

``test=activation`` moves one user's offset with an update and sweeps a finger 0 beat of the old
offset's position 0 across the edge of the copy, one take time a round. On release 1.4's RTL
the beat taken one edge before the copy activated the user under the new offset, and so did the
beat two edges before the copy when an earlier update had cleared the enable. Positions 1 to 9
of the new offset then posted a HARQ-ACK combine over words of two alignments, and its result
came with the first-decision flags set and no mark. The failure was the same at 2, 4 and 6
slices (seed 1, user 92, offsets 8 and 25)::

    ERROR edge 61787: active user moved, beat -1 edges from the copy, offset 8 to 25: HARQ-ACK result 5c008402 of user 92
    ERROR edge 143546: enable cleared first, beat -2 edges from the copy, offset 8 to 25: HARQ-ACK result 5c005c03 of user 92
    ERROR edge 163838: enable cleared first, beat -1 edges from the copy, offset 25 to 8: HARQ-ACK result 5c00b403 of user 92
    ERROR edge 235067: inactive user moved, beat -1 edges from the copy, offset 8 to 25: HARQ-ACK result 5c007c05 of user 92
    ERROR edge 286449: held at the bank write, beat -2 edges from the copy, offset 8 to 25: HARQ-ACK result 5c00b004 of user 92
    ERROR edge 296925: held at the bank write, beat -1 edges from the copy, offset 25 to 8: HARQ-ACK result 5c00e402 of user 92
    ERROR edge 338830: held in position, beat -2 edges from the copy, offset 25 to 8: HARQ-ACK result 5c005405 of user 92
    ERROR edge 349306: held in position, beat -1 edges from the copy, offset 8 to 25: HARQ-ACK result 5c007802 of user 92
    BENCH FAIL: 16 errors

The finger writer computed the position, and with it the start, with the offset of the cycle
after acceptance, while the scheduler judged the activation at the bank write with the enable,
active bit and drop of that cycle. A drop between the two cleared the active bit that the stale
start then set again, and an update that enabled the user found its enable set. A beat held
behind a combine read widened the window by the cycles it waited.

Since commit f217ffe the writer reads the enable beside the offset and carries it with the beat
to the bank write command, and a drop of the beat's user clears it on the way. The drops come
from a second register set of the live copy, so that ``cfg_drop`` keeps only the scheduler's
loads. The rule is stated in *HS-DPCCH detector ports and registers*, section Finger beats.

=====================================  ==================  ==================
Figure                                 Release 1.4 RTL     f217ffe
=====================================  ==================  ==================
test=activation, 2, 4 and 6 slices     FAIL, 16 errors     PASS
test=latency, 6 slices                 FAIL, 13 errors     FAIL, the same 13
other tests, 2, 4 and 6 slices         PASS                PASS, same results,
                                                           edges and checks
finger writer cells, registers         1,269, 132          1,652, 141
configuration live cells, registers    5,732, 1,429        5,867, 1,557
block cells, registers                 103,607, 17,649     104,262, 17,786
derivative cells, registers            157,303, 26,639     157,667, 26,776
block estimate at 6.51 ns              +0.03 ns            +0.005 ns
derivative estimate at 6.51 ns         -0.58 ns            -0.66 ns
writer alone at 3.0 ns, head_beat to   -0.014 ns           -0.162 ns
position
writer alone at 3.0 ns, bank_busy to   +0.132 ns           -0.120 ns
ev_next_valid
=====================================  ==================  ==================

The tests ran in the simulator at each slice count and in the sign-off bench (``--only
design,bench``) on both levels. The failure of ``test=latency`` at 6 slices ("user 44: no
CQI/PCI job posted") predates the change. The estimates at 6.51 ns end on paths of the slices,
a lane and the result output, none of which changed.

Not checked: no layout was built, so the setup margin of 0.25 ns is not shown for the new
register set, the sixth lookup on ``head_user`` or the loads added to the writer's advance
signals. The standalone figures above are synthesis estimates of the writer sized for speed and
carry its noise. The mutant, coverage, crossing and equivalence checks of the sign-off were not
run, and ``cfg_drop_writer`` is loaded from the ring through the copy like ``cfg_drop``.
