# ==================================================================
# synth_keep.tcl
# Keeps duplicated registers through flat synthesis
# ==================================================================

# Flat synthesis merges registers with equal inputs, which undoes the
# copies made in the RTL to split a high fanout. A register whose
# signal carries the keep attribute keeps its own flip-flop.
yosys proc
yosys select -set kept_registers w:* a:keep %i %ci1 t:\$*dff* %i
yosys setattr -set keep 1 @kept_registers
yosys select -clear
