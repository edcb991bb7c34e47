# Post-tree repair of fge

source flow/common.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement

set block [ord::get_db_block]

# Record slack as the tree left it
set tree_slack {}
foreach {side corner} {max ss min ff} {
  lappend tree_slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
set tree_misses [hold_misses]
puts [format "After the tree: setup at SS %.1f ps, hold at FF %.1f ps" {*}$tree_slack]
puts "Hold misses at FF by endpoint: $tree_misses"

# Repair slew and capacitance the tree may have left. The gate copies of
# the tree hang more scan enable pins on nets that placement buffered, so
# the case analysis of scan_en and test_mode is lifted here too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Repair setup with a margin for routing and extraction
set setup_margin_post_tree 15
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin_post_tree -max_buffer_percent $max_buffer_percent
detailed_placement
estimate_parasitics -placement
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Repair hold at FF and note each new buffer's sinks
set before [instance_names]
# Repair to a margin that covers the fall of hold slack from this estimate
# to the global routes. On the 1.0 layout (run BL1) the largest fall of an
# endpoint within 10 ps of a miss was 7.9 ps on a scan link, 6.0 ps on a
# data pin and 2.4 ps at other endpoints.
set tree_hold_margin 8
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
estimate_parasitics -placement

set hold_buffers [new_buffer_classes $before]
set hold_cells [tcl::mathop::+ {*}[dict values $hold_buffers]]

# Repair hold in scan shift too. The shift constraints replace every value
# that the functional ones set, and the functional ones are read back after.
read_strict flow/fge_shift.sdc
estimate_parasitics -placement
set shift_slack [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
set shift_misses [hold_misses]
puts [format "Scan shift: hold at FF %.1f ps, misses %s" $shift_slack $shift_misses]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
set shift_cells [expr {[llength [$block getInsts]] - $cells_before}]
read_constraints
estimate_parasitics -placement

optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Write the report
set report [open [file join $build_dir 7_repair_report.txt] w]
puts $report [format "after the tree  setup at SS %.1f ps  hold at FF %.1f ps" {*}$tree_slack]
puts $report "hold misses at FF after the tree  [dict get $tree_misses scan] scan links  [dict get $tree_misses data] data pins  [dict get $tree_misses other] other"
puts $report "cells added  setup repair $setup_cells  hold repair $hold_cells"
puts $report "hold buffers by sink  [dict get $hold_buffers scan] scan links  [dict get $hold_buffers data] data pins  [dict get $hold_buffers mixed] mixed  [dict get $hold_buffers other] other"
puts $report [format "scan shift before its repair  hold at FF %.1f ps  misses %s  buffers added %d" $shift_slack $shift_misses $shift_cells]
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
finish_stage 7_repair legal
