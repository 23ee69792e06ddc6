Ring reset at the copy edge
===========================

The live configuration is loaded from the ring in one clk_core cycle by 1,424 registers
(enable, offset, mode, type, drop and both scales). Their load enable read the output of the
core-side ring reset synchronizer ``u_ring_reset_core_sync`` directly, beside the hold count.
``rst_ring_n`` clears that register between clock edges, and the enable net reaches registers
as far apart as the drop, mode and type registers beside the scheduler's loads. A ring reset
within the skew of that net around a copy edge could therefore load some live registers and not
others. A new offset loaded without its drop leaves the user active under the new offset, with
wrong and unmarked results until a later update, a core reset or a BIST. No zero-delay
simulation shows such a tear, but the bench sees the enable's other effect: a ring reset in the
cycle before the copy edge lost the update.

The copy is now blocked from the hold count alone (commit 82b1ff4). The count samples the
synchronizer's output at every clk_core edge, so copying is blocked from the second edge after
the assertion, or the third when the first edge samples it late. A copy at the first edge is made
whole. The ring is cleared at least 100 ns after the assertion, and that copy is loaded at most
13 ns after it. The release and the three cycles after it are unchanged.

Checks
------

``test=ring_reset_copy`` meets an update that enables user 120, disables 121, moves the offset of
122, changes the mode and type of 123 and both scales with a ring reset at five points of the
cycle before its copy edge, twice after the copy edge and 1 ps after the clk_ring edge that
samples the update, and checks one sub-frame of results under the settings that the outcome
left. On commit 0ce7613,
before the change, at two slices::

    ring reset 0.050 ns after clk_core edge 2 from the update edge, copy at edge 1 after it: update copied
    ERROR edge 4692: no HARQ-ACK result for user 120 posted at edge 3656
    ERROR edge 4732: user 120 gave no results after an update that enabled it was copied
    ERROR edge 4732: user 121 gave results after an update that disabled it was copied
    BENCH FAIL: 48 errors

``make check-copy-enable`` traces the logic of the live registers back through the flattened RTL
to the registers and ports that reach them. On commit 41092e2, before the change::

    scan_mode: input port
    u_ring_reset_core_sync.sync_out: register reset asynchronously by u_ring_reset_core_sync.rst_async_n
    FAIL  check-copy-enable: the live copy loads from scan_mode, u_ring_reset_core_sync.sync_out

and after it::

    u_config_live.hold_count: clocked and reset with the live copy
    u_config_live.toggle_history: clocked and reset with the live copy
    u_config_live.u_toggle_sync.sync_out: clocked and reset with the live copy
    u_config_ring.ring_bits: qualified crossing
    PASS  check-copy-enable: the live copy loads only from registers of its own clock and reset and from qualified crossings

Its bad input, ``tests/faults/copy_enable_ring_reset.patch``, restores the old enable and is a
fault of both levels' sign-off configurations. Applied by hand to a copy of the project, it made
the check fail with the first result above.

Figures
-------

The paths are those of the synthesized netlist timed at the slow corner with ideal clocks and no
wires, into the live registers.

============================================  ============================  ============================
Figure                                        Before                        After
============================================  ============================  ============================
``test=ring_reset_copy``, 2, 4 and 6 slices   fail, 48, 50 and 50 errors    pass
``make check-copy-enable``                    fail                          pass
ten other tests, 2 and 4 slices               pass                          pass
ten other tests, 6 slices                     nine pass, ``test=latency``   the same
                                              fails with 13 errors
sign-off bench, both levels                   not run                       pass, 15 of 15 items
latencies, HARQ-ACK and CQI/PCI               26 and 59 cycles              26 and 59 cycles
clearance, 2, 4 and 6 slices                  2,085, 1,073 and 825 cycles   2,085, 1,073 and 825 cycles
registers                                     17,649                        17,649
cells, synthesis                              103,619                       103,626
``u_config_live``, cells and area             5,732, 111,119 um2            5,745, 110,554 um2
worst path into the live registers            11 cells, 1.623 ns, from the  9 cells, 1.402 ns, from
                                              synchronizer                  ``hold_count``
============================================  ============================  ============================

The cells of other units moved by a few each, as synthesis does for any changed input. In
``test=resets`` some ring resets in the cycle before the copy edge now copy the probe's update
where they lost it, which that test allows, so it counts up to nine more results.

Not checked
-----------

No layout was run, so the timing after layout and the sign-off crossing check, which reads the
final netlist, wait for the next release. Neither the fault nor the mutant check was run through
the sign-off command. ``make prove-config-live`` still proves the toggle synchronizer's mutant
harmless, and its bad input still differs. The hold count samples the asserted reset in one
stage, which leaves it most of a cycle to resolve before it reaches the enable, and no
failure rate was computed for it. The 6-slice failure of ``test=latency`` (user 44's CQI/PCI job
is never posted) is the same before and after the change.
