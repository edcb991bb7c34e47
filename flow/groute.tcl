# Global route of fge

source flow/common.tcl
load_stage 7_repair
set ::clock_tree_built 1
read_constraints
set_parasitics

set block [ord::get_db_block]

# Reserve a quarter of each layer's tracks for the detailed router, as the
# platform does, and a third on M2, where the cell pins crowd
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.35
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $build_dir 8_groute_congestion.rpt]
estimate_parasitics -global_routing

# Record slack on the global routes before repair
set route_slack {}
foreach {side corner} {max ss min ff} {
  lappend route_slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
puts [format "Global routes: setup at SS %.1f ps, hold at FF %.1f ps" {*}$route_slack]

# Repair on the global routes, then route again only the nets that moved
set cells_before [llength [$block getInsts]]
# The scan enable nets are repaired too, as after the tree
unset_case_analysis [get_ports {scan_en test_mode}]
# A slew margin of 20%. The routed wire adds more slew than these global
# routes show: with 10%, a scan enable branch of 72 loads over 40 um reached
# 333.8 ps at FF against the 320 ps limit, and a flop's QN net of 9 loads
# 323.5 ps at SS (W4), up to 16% over the figure repaired here. Capacitance
# takes the same margin: a 117 um net from an AOI21x1 to a shrink gain flop
# read 21.3 fF here and 24.9 fF extracted, against its 23.04 fF limit (R8).
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -max_buffer_percent $max_buffer_percent
# Hold is repaired here, the last time before routing, to a margin that
# covers the fall of hold slack from these routes to sign-off's extraction.
# On the 1.0 layout (run BL1) the largest fall of an endpoint that stood 5 to
# 15 ps above a miss was 7.9 ps on a scan link, 7.7 ps on a data pin and
# 9.3 ps at other endpoints (a macro enable). R6 repaired to 8 ps and W9
# found +1.2 ps at FF.
set route_hold_margin 10
set before [instance_names]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $max_buffer_percent

# Repair the scan inputs again with their minimum input delay 8 ps lower.
# Their hold paths from the port fell from at least 6.8 ps on these routes
# to -3.2 ps extracted (R9, scan_in[1] to the first flop of its chain), and
# their hold buffers are already of the slowest flavour, so the ECO stage
# cannot slow them further.
set scan_in_hold_extra 8
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$scan_in_hold_extra}] [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $max_buffer_percent
read_constraints

# Hold in scan shift again on the global routes. Its repair before routing
# left the scan_in ports 5.8 ps short at FF in sign-off's shift mode (W2), the
# only hold misses of that run, since routing changed the port nets after it.
set hold_buffers [new_buffer_classes $before]
read_strict flow/fge_shift.sdc
estimate_parasitics -global_routing
set shift_slack [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
puts [format "Scan shift on global routes: hold at FF %.1f ps" $shift_slack]
set before [instance_names]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $max_buffer_percent
set shift_buffers [new_buffer_classes $before]
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file [file join $build_dir 8_groute_congestion_repair.rpt]
estimate_parasitics -global_routing
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

check_placement -verbose
global_connect

# Write the report
set report [open [file join $build_dir 8_groute_report.txt] w]
puts $report [format "global routes before repair  setup at SS %.1f ps  hold at FF %.1f ps" {*}$route_slack]
puts $report "cells added by repair $repair_cells"
puts $report "hold buffers by sink  [dict get $hold_buffers scan] scan links  [dict get $hold_buffers data] data pins  [dict get $hold_buffers mixed] mixed  [dict get $hold_buffers other] other"
puts $report "scan shift hold buffers by sink  [dict get $shift_buffers scan] scan links  [dict get $shift_buffers data] data pins  [dict get $shift_buffers mixed] mixed  [dict get $shift_buffers other] other"
puts $report [format "scan shift on global routes before its repair  hold at FF %.1f ps" $shift_slack]
foreach {label side corner} {"setup at SS" max ss "hold at FF " min ff} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s  worst %.1f ps  total %.1f ps" $label \
    [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}
puts $report "\nSetup at SS by unit, endpoints within 50 ps"
report_units $report max ss
puts $report "\nHold at FF by unit, endpoints within 50 ps"
report_units $report min ff
close $report

report_design_area
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -format full_clock_expanded
finish_stage 8_groute legal
