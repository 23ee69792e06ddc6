include = "signoff/hsdpcch4.limits.toml"
design = "designs/hsdpcch4.json"
patience = 4

# The kit's whole DRC deck on the four-slice derivative's filled GDS, as signoff/hsdpcch_drc.toml
# on the block. Only drc is run with this file, outside CI (make LEVEL=hsdpcch4 check-drc-extra).
# The density rules run from signoff/hsdpcch4_density.toml (make LEVEL=hsdpcch4 check-density).

[files]
synth = "build/hsdpcch4/1_synth.v"
def = "build/hsdpcch4/final.def"
gds = "build/hsdpcch4/final.gds"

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
