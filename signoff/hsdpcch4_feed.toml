include = ["signoff/hsdpcch4.limits.toml", "signoff/hsdpcch_common.toml", "signoff/hsdpcch4_feed_points.toml"]
design = "designs/hsdpcch4.json"
patience = 4

# The four-slice derivative as the chip feeds it: the supply enters the TopMetal1 straps only where
# the chip's TopMetal2 straps cross them, at the points of the included file. Only power and ir are
# run with this file (make LEVEL=hsdpcch4 check-grid-feed).

[files]
synth = "build/hsdpcch4/1_synth.v"
def = "build/hsdpcch4/final.def"
gds = "build/hsdpcch4/final.gds"
