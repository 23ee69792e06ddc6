include = "signoff/hsdpcch.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hsdpcch/1_synth.v"
def = "build/hsdpcch/final.def"
gds = "build/hsdpcch/final.gds"

# the kit's extra rules take over an hour on a die of this size, and a release leaves them out
[decks]
extra_rules = false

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
reason = "the ring reset is released through a two-stage synchronizer in each domain; the ring's own first stage starts its synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.update_toggle"]
reason = "the update toggle crosses to clk_core through two stages, and its edge enables the copy of the ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.ring_bits"]
reason = "the host does not shift the ring at the edge that samples an update nor at the two after it, so the ring holds still until the core has copied it, and the copy is enabled by the synchronized update toggle"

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

# coverage and mutants

# faults of the project's own checks
# Each one damages a built file or a source of the copy, and the check's own target must then
# fail. make -o keeps the copy from rebuilding the layout, whose checkpoints a copy lacks. The
# grid faults make a run of power and ir in each copy, about 20 minutes, so they wait for a
# release.

[[fault]]
name = "floorplan_turned_macro"
build = "python3 tests/faults/plant.py turn-macro build/hsdpcch/7_dplace.def 'g_lane[1].u_symbol_bank'"
command = "make -o build/hsdpcch/7_dplace.def check-floorplan"
says = "FAIL  macro_orientation"
needs = ["build/hsdpcch/7_dplace.def"]

[[fault]]
name = "utilization_without_srams"
build = "python3 tests/faults/plant.py drop-macros build/hsdpcch/final.def"
command = "make -o build/hsdpcch/final.def check-utilization"
says = "FAIL  utilization"

[[fault]]
name = "topmetal2_in_sram"
build = "python3 tests/faults/plant.py topmetal2-box build/hsdpcch/final.gds"
command = "make -o build/hsdpcch/final.gds check-topmetal2"
says = "FAIL  no TopMetal2"

[[fault]]
name = "grid_narrow_rails"
build = "python3 tests/faults/plant.py narrow-rails build/hsdpcch/final.def"
command = "make -o build/hsdpcch/final.def check-grid"
says = "segments over their limit"
release = true

[[fault]]
name = "grid_feed_one_strap"
build = "python3 tests/faults/plant.py one-strap-feed signoff/hsdpcch_feed_points.toml"
command = "make -o build/hsdpcch/final.def check-grid-feed"
says = "segments over their limit"
release = true

[[fault]]
name = "displacement_placed"
build = "python3 tests/faults/plant.py move-registers build/hsdpcch/7_dplace.def build/hsdpcch/register_sites.txt"
command = "make -o build/hsdpcch/7_dplace.def -o build/hsdpcch/final.def -o build/hsdpcch/register_sites.txt check-displacement"
says = "7_dplace.def; below 95%"
needs = ["build/hsdpcch/7_dplace.def", "build/hsdpcch/register_sites.txt"]

[[fault]]
name = "displacement_routed"
build = "python3 tests/faults/plant.py move-registers build/hsdpcch/final.def build/hsdpcch/register_sites.txt"
command = "make -o build/hsdpcch/7_dplace.def -o build/hsdpcch/final.def -o build/hsdpcch/register_sites.txt check-displacement"
says = "final.def; below 95%"
needs = ["build/hsdpcch/7_dplace.def", "build/hsdpcch/register_sites.txt"]

[[fault]]
name = "reset_x_bist_fail"
build = "python3 scripts/faulty_copy.py rtl/hsdpcch_sram_bist.v rtl/hsdpcch_sram_bist.v --replace \"bist_fail   <= 1'b0;\" ''"
command = "make check-reset-x"
says = "FAIL check-reset-x: rtl"
needs = ["build/hsdpcch/final.v"]

[[fault]]
name = "scan_shift_chain_cut"
build = "python3 scripts/faulty_copy.py build/hsdpcch/final.v build/hsdpcch/final.v --record build/hsdpcch/scan_chains.txt --connect 3:0 SCD \"1'b0\""
command = "make check-scan-shift"
says = "FAIL check-scan-shift"
needs = ["build/hsdpcch/final.v", "build/hsdpcch/scan_chains.txt"]
