include = ["signoff/hsdpcch.limits.toml", "signoff/hsdpcch_common.toml"]
design = "design.json"
patience = 3

# Timing of the spare trial's copy with its fill as ground wiring, which sign-off's extraction
# sees (make spare-trial, as make check-fill-timing for the block). Only timing is run with this
# file. make passes its build folder as -D build.

[vars]
build = "build/hsdpcch"

[files]
synth = "$build/1_synth.v"
def = "$build/spare_trial/final_grounded.def"
gds = "$build/spare_trial/final.gds"
