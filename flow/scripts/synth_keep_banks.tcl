# Bank hierarchy for synthesis

# Keep each bank a module of its own until mapping
# The eight banks' op, word and address pipeline flops load the same values, so a flat synthesis merges them
# into one flop in one bank that drives all eight across the die. The netlist is flattened after mapping.
setattr -mod -set keep_hierarchy 1 cuesta_bin_bank*
