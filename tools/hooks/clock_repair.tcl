# laypnr's own repair of a standing clock tree, here on the global routes' parasitics, within the
# tree's skew limit of the clock tree stage
repair_clock_tree -max_skew 0.15
