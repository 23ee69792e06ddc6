# Settings that both levels share: modes, SRAMs, scan ports, crossings and the ports that the
# locked limits leave open. signoff/hsdpcch.toml and signoff/hsdpcch4.toml include this file.

[[mode]]
name = "func"
sdc = ["constraints/hsdpcch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsdpcch_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.sync_meta", "u_core_reset_sync.sync_out"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_core_sync.sync_meta", "u_ring_reset_core_sync.sync_out", "u_ring_reset_sync.sync_meta", "u_ring_reset_sync.sync_out", "u_config_ring.reset_meta"]
reason = "the ring reset is released through a two-stage synchronizer in each domain; the ring's own first stage starts its synchronous clear; in clk_core only the live copy's hold count reads the synchronizer's output, which the assertion clears between edges, and the copy is blocked from that count (make check-copy-enable)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.update_toggle"]
reason = "the update toggle crosses to clk_core through two stages, and its edge enables the copy of the ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.ring_bits"]
reason = "the host does not shift the ring at the edge that samples an update nor at the two after it, so the ring holds still until the core has copied it, and the copy is enabled by the synchronized update toggle and blocked by the hold count, both registers of clk_core; a ring reset clears the ring two clk_ring edges after it is sampled, after the last copy that it lets through"

# the live copy's load enable reading the ring reset synchronizer, whose torn copy no zero-delay
# bench shows, must fail the structural check
[[fault]]
patch = "tests/faults/copy_enable_ring_reset.patch"
command = "make check-copy-enable"
says = "FAIL  check-copy-enable"

# ports and modes that the locked limits leave open

[[timing.port]]
name = "bist_*"
modes = ["func", "shift"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fin_*"
modes = ["shift"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.1, 3.25]
output_ns = [0.0, 3.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

