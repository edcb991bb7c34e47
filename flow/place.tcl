# Repair and detailed placement of fge

source flow/common.tcl
load_stage 4_global
read_constraints
set_parasitics

set moved [move_port_cells]
puts "Moved $moved port buffers and record output registers to their pins"
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Buffer the scan enable and test mode nets too. Case analysis holds both in
# every mode, so repair leaves them alone, yet scan_en reaches all 19,402
# flops and switches when shifting starts and stops.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Repair setup at SS with a margin for the tree, routing and extraction,
# then hold at FF, both corners loaded
repair_timing -setup -setup_margin 20 -max_buffer_percent $max_buffer_percent
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Count cells by flavour, taps and macros left out
set counts [dict create LVT 0 SLVT 0 RVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
    dict incr counts ${tag}VT
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set report [open [file join $build_dir 5_place_report.txt] w]
puts $report [format "cells %d  LVT %d  SLVT %d (%.1f%%)  RVT %d" $cells [dict get $counts LVT] \
  [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $cells}] [dict get $counts RVT]]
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

# Stop on too much SLVT
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$slvt_share > $slvt_share_max} {
  error [format "SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_share_max]
}

report_design_area
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -format full_clock_expanded
finish_stage 5_place legal
write_def [file join $build_dir 5_place.def]
