# Global placement and scan stitch of fge

source flow/common.tcl
load_stage 3_scan

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]

# Drop the constant drivers of the scan outputs, which the chains replace
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      } elseif {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
      }
    }
  }
}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  remove_driver [[$block findBTerm "$scan_out_port\[$i\]"] getNet]
}

# Buffer the ports before the constraints are read, because buffer_ports
# skips inputs that are held by case analysis
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

read_constraints
set_parasitics

# Place
set options [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# Move the port cells and record output registers to their pins now, as the
# placement stage would, so that the tree plan sees those registers where
# they will stand
set moved [move_port_cells]
puts "Moved $moved port buffers and record output registers to their pins"
estimate_parasitics -placement

# Put a buffer between a port net and a chain net at the pin
proc add_port_buffer {name input output bterm} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
}

# Plan the clock tree over the placed flops, as the tree stage will build it
source flow/tree_plan.tcl
set port_net [[$block findBTerm clk] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]
set plan [plan_tree $root_net]
write_plan $plan [file join $build_dir 4_global_tree.txt]

# Visit the flops in the order of the tree, tiles along a Hilbert curve from
# the south-west corner to the south-east one, and below each tile the
# nearest branch first. Each flop keeps its path down the tree, {quadrant
# tile tile_buffer tap driver leaf}, so that a link's level is where two
# paths first differ.
set tile_order {{0 0} {1 0} {1 1} {0 1} {0 2} {0 3} {1 3} {1 2} {2 2} {2 3} {3 3} {3 2} {3 1} {2 1} {2 0} {3 0}}
set tiles [dict create]
foreach tile $plan {
  dict set tiles [lrange $tile 0 1] [lindex $tile 2]
}
proc flop_pins {node depth} {
  if {$depth == 0} {
    return [expr {[[[[plan_pin $node] getInst] getMaster] isBlock] ? {} : [list $node]}]
  }
  if {$depth == 2} {
    set node [lindex $node 3]
  }
  set pins {}
  foreach child $node {
    lappend pins {*}[flop_pins $child [expr {$depth - 1}]]
  }
  return $pins
}
proc visit {node depth path} {
  global order paths here
  if {$depth == 0} {
    lappend order [lindex $node 0]
    lappend paths $path
    set here [lrange [[[plan_pin $node] getInst] getLocation] 0 1]
    return
  }
  if {$depth == 2} {
    set node [lindex $node 3]
  }
  set children {}
  set index 0
  foreach child $node {
    set pins [flop_pins $child [expr {$depth - 1}]]
    if {[llength $pins]} {
      set points [lmap pin $pins {[[plan_pin $pin] getInst] getLocation}]
      lappend children [list {*}[centre $points] $child $index]
    }
    incr index
  }
  while {[llength $children]} {
    lassign $here x y
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $children]} {incr i} {
      lassign [lindex $children $i] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $children $best] child_x child_y child index
    set children [lreplace $children $best $best]
    if {$depth == 1} {
      visit $child 0 $path
    } else {
      visit $child [expr {$depth - 1}] [concat $path $index]
    }
  }
}
set order {}
set paths {}
set here [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
set tile_index 0
foreach tile $tile_order {
  if {![dict exists $tiles $tile]} continue
  set quadrant [expr {[lindex $tile 0] / 2 + 2 * ([lindex $tile 1] / 2)}]
  visit [dict get $tiles $tile] 5 [list $quadrant $tile_index]
  incr tile_index
}
set count [llength $order]

# Name the level at which the clock paths of two neighbours part
set levels {port_buffer root_buffer quadrant_buffer tile_buffer tap gate_level}
proc parting_level {first second} {
  global levels
  foreach a $first b $second level $levels {
    if {$a != $b} {
      return $level
    }
  }
  return leaf_buffer
}
set rank [dict create leaf_buffer 0 gate_level 1 tap 2 tile_buffer 3 quadrant_buffer 4 root_buffer 5 port_buffer 6]

# Cut the order into chains near equal lengths, each cut moved within
# cut_window flops to the link whose paths part highest, so that the chain
# ends take the costly links. The window keeps the chains within 5% of each
# other.
set cut_window 14
set cuts [list 0]
for {set i 1} {$i < $scan_chain_count} {incr i} {
  set ideal [expr {int(round(double($i) * $count / $scan_chain_count))}]
  set best $ideal
  for {set position [expr {$ideal - $cut_window}]} {$position <= $ideal + $cut_window} {incr position} {
    set level [dict get $rank [parting_level [lindex $paths $position-1] [lindex $paths $position]]]
    set best_level [dict get $rank [parting_level [lindex $paths $best-1] [lindex $paths $best]]]
    if {$level > $best_level || ($level == $best_level && abs($position - $ideal) < abs($best - $ideal))} {
      set best $position
    }
  }
  lappend cuts $best
}
lappend cuts $count

# Stitch each chain from its scan input's buffer to its scan output's
set report [open [file join $build_dir 4_global_chains.txt] w]
puts $report "# Written by flow/global.tcl: scan chains as stitched after global placement"
puts $report "chain  length  inversions  first flop  last flop"
set link_counts [dict create]
set crossings [dict create tile 0 quadrant 0]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set chain [lrange $order [lindex $cuts $i] [expr {[lindex $cuts $i+1] - 1}]]
  set chain_paths [lrange $paths [lindex $cuts $i] [expr {[lindex $cuts $i+1] - 1}]]
  set scan_in [$block findBTerm "$scan_in_port\[$i\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$i\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block [$scan_in getName]]
  }
  set previous [odb::dbNet_create $block "scan_chain_${i}_in"]
  add_port_buffer "scan_in_buffer_$i" [$scan_in getNet] $previous $scan_in
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  add_port_buffer "scan_out_buffer_$i" $previous [$scan_out getNet] $scan_out

  foreach first [lrange $chain_paths 0 end-1] second [lrange $chain_paths 1 end] {
    set level [parting_level $first $second]
    dict incr link_counts $level
    if {[dict get $rank $level] >= 5} {
      dict incr crossings tile
    }
    if {$level eq "port_buffer"} {
      dict incr crossings quadrant
    }
  }

  # Every SDFHx1 stores and drives its scan input inverted
  set names [string map {\\ ""} [list [lindex $chain 0] [lindex $chain end]]]
  puts $report [format "%5d  %6d  %10d  %s  %s" $i [llength $chain] [llength $chain] {*}$names]
}
close $report
puts "Stitched $count flops into $scan_chain_count chains in the order of the tree"

# Report the links by the level at which their clock paths part, and the
# flops of each tile and quadrant
set report [open [file join $build_dir 4_global_links.txt] w]
puts $report "# Written by flow/global.tcl: scan links by the tree level at which the clock paths of their flops part"
puts $report "paths part at      links"
foreach level [lreverse [dict keys $rank]] {
  puts $report [format "%-16s %7d" $level [expr {[dict exists $link_counts $level] ? [dict get $link_counts $level] : 0}]]
}
puts $report "links across tiles     [dict get $crossings tile]"
puts $report "links across quadrants [dict get $crossings quadrant]"
puts $report "\ntile  quadrant  flops"
set quadrant_flops [dict create]
foreach tile $tile_order {
  if {![dict exists $tiles $tile]} continue
  set flops [llength [flop_pins [dict get $tiles $tile] 5]]
  set quadrant [expr {[lindex $tile 0] / 2 + 2 * ([lindex $tile 1] / 2)}]
  dict incr quadrant_flops $quadrant $flops
  puts $report [format "%-5s %8d %6d" [join $tile ,] $quadrant $flops]
}
puts $report "\nquadrant  flops"
foreach quadrant [lsort [dict keys $quadrant_flops]] {
  puts $report [format "%8d %6d" $quadrant [dict get $quadrant_flops $quadrant]]
}
close $report
puts "Scan links by parting level: $link_counts"
puts "Links across tiles [dict get $crossings tile], across quadrants [dict get $crossings quadrant]"

# Connect the new cells' supplies and check the placement as it stands
global_connect
report_design_area
finish_stage 4_global floorplan
