# Detailed route of fge

source flow/common.tcl

# Route with twelve threads, pinned so that the result repeats
set_thread_count 12
load_stage 8_groute
set ::clock_tree_built 1
read_constraints
set_parasitics

# Route on the signal layers that set_parasitics gives (M2 to M7),
# reporting the violations every few passes so that a run that stops
# converging shows early
detailed_route \
  -output_drc [file join $build_dir 9_droute_drc.rpt] \
  -drc_report_iter_step 5 -save_guide_updates -verbose 1

# Stop on a net that is left unrouted
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}

global_connect
finish_stage 9_droute legal
write_def [file join $build_dir 9_droute.def]
