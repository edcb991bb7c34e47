# Fill of fge

source flow/common.tcl
load_stage 9_droute
set ::clock_tree_built 1
read_constraints

# Fill every gap in the rows with the metal-free fillers of each flavour,
# since a gap takes the implant of its neighbours. Decap cells carry M1
# shapes that can come too close to wires routed before them.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
finish_stage 10_fill legal
