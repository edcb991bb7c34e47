# Timing ECO of fge on the routed database

source flow/common.tcl
load_stage 10_fill
set ::clock_tree_built 1
read_constraints
set_parasitics

set block [ord::get_db_block]

# Extract the routed layout, the same RC for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir 11_eco_before.spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Record slack as routed
proc slack_figures {} {
  set figures {}
  foreach {side corner} {max ss min ff} {
    lappend figures [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
  }
  return $figures
}
set routed_slack [slack_figures]
puts [format "Routed: setup at SS %.1f ps, hold at FF %.1f ps" {*}$routed_slack]

# Note each cell's master and place before the changes
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# Buffer scan_en and test_mode, which case analysis hides from repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair hold with a margin over the extraction's spread, then setup
set eco_hold_margin 8
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent
repair_timing -setup -setup_margin 0 -max_buffer_percent $max_buffer_percent

# Legalize with every unchanged cell locked, so that only new and resized
# cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO added or resized [llength $changed] cells"

# Drop the wires of every net on a changed cell, so that they are routed anew
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routing [dict size $nets] nets again"

# Route the changed nets again, then fill
global_route -end_incremental
detailed_route -output_drc [file join $build_dir 11_eco_drc.rpt] -verbose 1
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

# Report on a fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir 11_eco_after.spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set report [open [file join $build_dir 11_eco_report.txt] w]
puts $report [format "routed  setup at SS %.1f ps  hold at FF %.1f ps" {*}$routed_slack]
puts $report "cells added or resized by the ECO [llength $changed], nets routed again [dict size $nets]"
puts $report [format "after the ECO  setup at SS %.1f ps  hold at FF %.1f ps" {*}[slack_figures]]
puts $report "\nHold at FF by unit, endpoints within 50 ps"
report_units $report min ff
close $report
finish_stage 11_eco legal
