include = ["signoff/hsdpcch4.limits.toml", "signoff/hsdpcch_common.toml"]
design = "designs/hsdpcch4.json"
patience = 4

# The spare timing trial on the four-slice derivative (make LEVEL=hsdpcch4 spare-trial) runs
# timing, drc with the density rules, lvs and frozen with this file, on a changed copy of the
# signed-off layout that the release does not carry. make passes its build folder as -D build.

[vars]
build = "build/hsdpcch4"

[files]
synth = "$build/1_synth.v"
def = "$build/spare_trial/final.def"
gds = "$build/spare_trial/final.gds"

[decks]
density = true
extra_rules = false

[frozen]
start = "$build/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "trial of a metal-only change that can fail on timing, in which a placed spare buffer goes in series before a combine scheduler register, so the netlist gains one buffer, three nets are routed again and the Metal1 to Metal5 fill is drawn again"
