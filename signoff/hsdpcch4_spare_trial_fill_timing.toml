include = ["signoff/hsdpcch4.limits.toml", "signoff/hsdpcch_common.toml"]
design = "designs/hsdpcch4.json"
patience = 4

# Timing of the derivative's spare trial copy with its fill as ground wiring, which sign-off's
# extraction sees (make LEVEL=hsdpcch4 spare-trial, as make LEVEL=hsdpcch4 check-fill-timing for
# the derivative). Only timing is run with this file. make passes its build folder as -D build.
# The constraint audit of this copy was stopped at its time-out with patience 3 on a busy machine.

[vars]
build = "build/hsdpcch4"

[files]
synth = "$build/1_synth.v"
def = "$build/spare_trial/final_grounded.def"
gds = "$build/spare_trial/final.gds"
