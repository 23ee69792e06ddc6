include = ["signoff/hsdpcch4.limits.toml", "signoff/hsdpcch_common.toml"]
design = "designs/hsdpcch4.json"
patience = 4

# the four-slice derivative: the same RTL with HSDPCCH_NUM_SLICES = 4, built in build/hsdpcch4
# (make LEVEL=hsdpcch4)

[files]
synth = "build/hsdpcch4/1_synth.v"
def = "build/hsdpcch4/final.def"
gds = "build/hsdpcch4/final.gds"

[decks]
extra_rules = false

# setup margin for a metal-only change: one spare gate of the smallest drive with a few tens of
# micrometres of new wire; the same figure with the fill as ground is held by make check-setup-target
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.25

# port skew at half of its 0.5 ns bound, so that a refill after a metal-only change cannot reach
# the bound; the figure with the fill as ground is held by make check-setup-target
[[goal]]
figure = "port_skew_ns"
max = 0.25

# outline fixed at the derivative's freeze: the four-slice placement's cells and macros
# (4.142 mm2) at 63% utilization of a 1.6:1 core, 3,242.88 x 2,026.08 um, with the pin margins
# around it (3,263.04 x 2,048.76 um); the locked limits hold the die under 7 mm2
[[goal]]
figure = "die_area_um2"
max = 6685186
# a hub that serves only two of the four slices: the four-slice bench must fail (at two slices
# the patch changes nothing)
[[fault]]
patch = "tests/faults/hub_two_slices.patch"
fails = "bench"

# faults of the project's own checks, as for the two-slice block
# Each one damages a built file or a source of the copy, and the check's own target must then
# fail. make -o keeps the copy from rebuilding the layout, whose checkpoints a copy lacks. On this
# level they wait for a release, so that a run without layout (CI) plants only the bench's fault
# above.

[[fault]]
name = "floorplan_turned_macro"
build = "python3 tests/faults/plant.py turn-macro build/hsdpcch4/7_dplace.def 'g_lane[1].u_symbol_bank'"
command = "make LEVEL=hsdpcch4 -o build/hsdpcch4/7_dplace.def check-floorplan"
says = "FAIL  macro_orientation"
needs = ["build/hsdpcch4/7_dplace.def"]
release = true

[[fault]]
name = "utilization_without_srams"
build = "python3 tests/faults/plant.py drop-macros build/hsdpcch4/final.def"
command = "make LEVEL=hsdpcch4 -o build/hsdpcch4/final.def check-utilization"
says = "FAIL  utilization"
release = true

[[fault]]
name = "topmetal2_in_sram"
build = "python3 tests/faults/plant.py topmetal2-box build/hsdpcch4/final.gds"
command = "make LEVEL=hsdpcch4 -o build/hsdpcch4/final.gds check-topmetal2"
says = "FAIL  no TopMetal2"
release = true

[[fault]]
name = "grid_narrow_rails"
build = "python3 tests/faults/plant.py narrow-rails build/hsdpcch4/final.def"
command = "make LEVEL=hsdpcch4 -o build/hsdpcch4/final.def check-grid"
says = "segments over their limit"
release = true

[[fault]]
name = "grid_feed_one_strap"
build = "python3 tests/faults/plant.py one-strap-feed signoff/hsdpcch4_feed_points.toml"
command = "make LEVEL=hsdpcch4 -o build/hsdpcch4/final.def check-grid-feed"
says = "segments over their limit"
release = true

[[fault]]
name = "displacement_placed"
build = "python3 tests/faults/plant.py move-registers build/hsdpcch4/7_dplace.def build/hsdpcch4/register_sites.txt"
command = "make LEVEL=hsdpcch4 -o build/hsdpcch4/7_dplace.def -o build/hsdpcch4/final.def -o build/hsdpcch4/register_sites.txt check-displacement"
says = "7_dplace.def; below 95%"
needs = ["build/hsdpcch4/7_dplace.def", "build/hsdpcch4/register_sites.txt"]
release = true

[[fault]]
name = "displacement_routed"
build = "python3 tests/faults/plant.py move-registers build/hsdpcch4/final.def build/hsdpcch4/register_sites.txt"
command = "make LEVEL=hsdpcch4 -o build/hsdpcch4/7_dplace.def -o build/hsdpcch4/final.def -o build/hsdpcch4/register_sites.txt check-displacement"
says = "final.def; below 95%"
needs = ["build/hsdpcch4/7_dplace.def", "build/hsdpcch4/register_sites.txt"]
release = true

[[fault]]
name = "reset_x_bist_fail"
build = "python3 scripts/faulty_copy.py rtl/hsdpcch_sram_bist.v rtl/hsdpcch_sram_bist.v --replace \"bist_fail   <= 1'b0;\" ''"
command = "make LEVEL=hsdpcch4 check-reset-x"
says = "FAIL check-reset-x: rtl"
needs = ["build/hsdpcch4/final.v"]
release = true

[[fault]]
name = "scan_shift_chain_cut"
build = "python3 scripts/faulty_copy.py build/hsdpcch4/final.v build/hsdpcch4/final.v --record build/hsdpcch4/scan_chains.txt --connect 3:0 SCD \"1'b0\""
command = "make LEVEL=hsdpcch4 check-scan-shift"
says = "FAIL check-scan-shift"
needs = ["build/hsdpcch4/final.v", "build/hsdpcch4/scan_chains.txt"]
release = true
