include = ["signoff/hsdpcch.limits.toml", "signoff/hsdpcch_common.toml"]
design = "design.json"
# The mutant check's proof that control mutant 93 changes no output takes about 27 s of the
# 31 s of processor time that patience 3 allows, and on a loaded machine it ran out once and
# left the mutant standing. Patience 4 gives it 41 s, as on the derivative.
patience = 4

[files]
synth = "build/hsdpcch/1_synth.v"
def = "build/hsdpcch/final.def"
gds = "build/hsdpcch/final.gds"

# the kit's extra rules take over an hour on a die of this size, and a release leaves them out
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
