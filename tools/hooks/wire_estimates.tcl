# laypnr estimates wires from set_wire_rc and set_layer_rc alone, and the platform's values read
# the lanes' product paths 0.8 ns better than the extracted layout. Given the kit's extraction
# rules its estimates come within 0.3 ns, so every stage before routing repairs against them.
# The rules are the copy that the Makefile scales by the fitted factor (ESTIMATE_RULES): laypnr
# takes one rules file for all corners, and a set_layer_rc -corner ends estimates by rules.
set_extraction_rules_file -flow $::env(ESTIMATE_RULES)
