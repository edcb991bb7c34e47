# Fill of fge

source flow/common.tcl
load_stage 9_droute
set ::clock_tree_built 1
read_constraints

# Fill every gap in the rows with the metal-free fillers. Decap cells carry
# M1 shapes that can come too close to wires routed before them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
finish_stage 10_fill legal
