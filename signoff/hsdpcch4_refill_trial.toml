include = ["signoff/hsdpcch4.limits.toml", "signoff/hsdpcch_common.toml"]
design = "designs/hsdpcch4.json"
patience = 4

# Trial of the metal-only procedure with the fill on the four-slice derivative (make LEVEL=hsdpcch4
# refill-trial): a copy of the signed-off layout in which one spare inverter's input is moved onto
# a logic net, its nets are routed again and Metal1 to Metal5 are filled again. Only drc (with the
# density rules), lvs and frozen are run with this file; the released layout does not carry the
# change.

[files]
synth = "build/hsdpcch4/1_synth.v"
def = "build/hsdpcch4/refill_trial/final.def"
gds = "build/hsdpcch4/refill_trial/final.gds"

[decks]
density = true
extra_rules = false

[frozen]
start = "build/hsdpcch4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "trial of a metal-only change: one spare inverter's input on a logic net, Metal1 to Metal5 fill drawn again"
