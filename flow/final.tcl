# Final database of fge

source flow/common.tcl
load_stage 11_eco
set ::clock_tree_built 1
read_constraints
global_connect
check_placement -verbose
finish_stage final legal
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
