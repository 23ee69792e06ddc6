include = "signoff/hsdpcch.limits.toml"
design = "design.json"
patience = 3

# The kit's whole DRC deck on the block's filled GDS: the main rules and the extra rules, which
# the main configuration (and a release of this size) leaves out. Only drc is run with this file,
# outside CI (make check-drc-extra, about 110 minutes on the filled GDS). The density rules run
# from signoff/hsdpcch_density.toml (make check-density), so that each of the two long runs
# stays apart from the other.

[files]
synth = "build/hsdpcch/1_synth.v"
def = "build/hsdpcch/final.def"
gds = "build/hsdpcch/final.gds"

[decks]
extra_rules = true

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
