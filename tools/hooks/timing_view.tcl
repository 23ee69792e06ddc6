# laypnr times the inputs of a gate that carry one signal as switching together by default
# (set_joint_inputs 1), which OpenSTA does not. On the enable muxes of the configuration ring an
# a221oi then read 0.058 ns faster on the early side, and the views' hold arc of ring_shift came
# out 0.060 ns tighter than the netlist at slow. The views are written with one input at a time.
set_joint_inputs 0
