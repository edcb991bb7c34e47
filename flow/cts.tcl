# Clock tree of fge

source flow/common.tcl
load_stage 5_place
read_constraints
set_parasitics

# Estimate clock wires on M5 and M6, where the tree runs. The platform's
# clock value (51 ohm/um) is nearly three times M5's and inflates the tree.
set_wire_rc -clock -layers {M5 M6}

set block [ord::get_db_block]
set core [$block getCoreArea]

# Tree shape: the leaf, group, tap and tile sizes are in flow/settings.tcl,
# and the global placement stage planned the tree with them
set strong_load 5

# Tree cells, all SLVT
set port_master BUFx16f_ASAP7_75t_SL
set root_master BUFx16f_ASAP7_75t_SL
set branch_master BUFx12f_ASAP7_75t_SL
set gate_master ICGx5_ASAP7_75t_SL
set strong_gate_master ICGx6p67DC_ASAP7_75t_SL
set group_master BUFx8_ASAP7_75t_SL
set strong_group_master BUFx16f_ASAP7_75t_SL
set leaf_master BUFx6f_ASAP7_75t_SL
set macro_leaf_master BUFx24_ASAP7_75t_SL

# Upsize the clock port's buffer. As placed, a BUFx2 drives the trunk with
# 127 ps of slew.
set port_net [[$block findBTerm clk] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster $port_master]
set root_net [[$port_buffer findITerm Y] getNet]
puts "Clock port buffer [$port_buffer getName] is now $port_master"

# Read the plan that the scan chains follow
source flow/tree_plan.tcl
set plan [read_plan [file join $build_dir 4_global_tree.txt]]
puts "Read the tree plan of [llength $plan] tiles"

# Place a cell centred on a point inside the core, to be legalized later
proc place_at {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Create a clock buffer and its output net
proc add_buffer {master name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $inst
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Build one gate-level driver of the plan over its leaves, each leaf buffer
# at the centre of its sinks as they now stand. A clock gate drives its
# first cluster and copies of it the others; the free flops and the macros
# get group buffers. A driver of strong_load leaves or more is the larger
# size. Return the driver's clock pin and place.
set leaf_count 0
set group_count 0
set gate_copies 0
proc build_driver {kind gate copy leaves} {
  global strong_load leaf_master macro_leaf_master
  global gate_master strong_gate_master group_master strong_group_master
  global leaf_count group_count gate_copies block
  set leaf_points {}
  foreach leaf $leaves {
    set sinks [lmap name $leaf {plan_pin $name}]
    lassign [centre [pin_points $sinks]] x y
    set master [expr {$kind eq "macro" ? $macro_leaf_master : $leaf_master}]
    set buffer [add_buffer $master clkleaf_[incr leaf_count] $x $y]
    move_pins $sinks [[$buffer findITerm Y] getNet]
    lappend leaf_points [list $x $y [$buffer findITerm A]]
  }

  lassign [centre $leaf_points] x y
  set strong [expr {[llength $leaf_points] >= $strong_load}]
  if {$kind eq "gate"} {
    set original [$block findInst $gate]
    set master [[ord::get_db] findMaster [expr {$strong ? $strong_gate_master : $gate_master}]]
    if {$copy == 0} {
      set driver $original
      $driver swapMaster $master
      set net [[$driver findITerm GCLK] getNet]
    } else {
      set driver [odb::dbInst_create $block $master "${gate}_$copy"]
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$original findITerm GCLK] getNet] getName]_$copy"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      incr gate_copies
    }
    place_at $driver $x $y
    set input [$driver findITerm CLK]
  } else {
    set driver [add_buffer [expr {$strong ? $strong_group_master : $group_master}] clkgroup_[incr group_count] $x $y]
    set net [[$driver findITerm Y] getNet]
    set input [$driver findITerm A]
  }
  move_pins [lmap point $leaf_points {lindex $point 2}] $net
  return [list $x $y $input]
}

# Build the gate level, so that every flop and macro clock pin sits two cells
# below it, keeping the plan's tiles, tile buffers and taps
set built {}
set group_inputs {}
foreach tile $plan {
  lassign $tile column row tile_buffers
  set tile_built {}
  foreach tile_buffer $tile_buffers {
    set taps_built {}
    foreach tap $tile_buffer {
      set drivers_built [lmap driver $tap {build_driver {*}$driver}]
      lappend taps_built $drivers_built
      lappend group_inputs {*}$drivers_built
    }
    lappend tile_built $taps_built
  }
  dict set built [list $column $row] $tile_built
}
puts "Gate level: [llength $group_inputs] drivers ($gate_copies gate copies, $group_count group buffers) over $leaf_count leaf buffers"

# Build the top as a buffered H-tree over the box of the gate level. Each
# branch is a buffer at the branch point that drives one wire, to the centre
# of a quadrant or from there to the centre of one of its four tiles, so
# that every path from the root to a tile has the same wires. One net over
# the same points estimated the quadrants 20 ps apart. At each tile centre,
# the plan's tile buffers drive its taps, and each tap drives its
# gate-level drivers.
lassign [point_box $group_inputs] x_low y_low width height

proc tile_centre {column row} {
  global x_low y_low width height
  list [expr {$x_low + (2 * $column + 1) * $width / 8}] [expr {$y_low + (2 * $row + 1) * $height / 8}]
}

set branch_count 0
set tap_count 0
foreach quadrant {{0 0} {1 0} {0 1} {1 1}} {
  lassign $quadrant quadrant_column quadrant_row
  set quadrant_tiles {}
  foreach tile {{0 0} {1 0} {0 1} {1 1}} {
    set column [expr {2 * $quadrant_column + [lindex $tile 0]}]
    set row [expr {2 * $quadrant_row + [lindex $tile 1]}]
    if {[dict exists $built [list $column $row]]} {
      lappend quadrant_tiles [list $column $row]
    }
  }
  if {![llength $quadrant_tiles]} continue

  set root_branch [add_buffer $root_master clkroot_${quadrant_column}_$quadrant_row \
    [expr {$x_low + $width / 2}] [expr {$y_low + $height / 2}]]
  move_pins [list [$root_branch findITerm A]] $root_net
  incr branch_count
  lassign [tile_centre [expr {2 * $quadrant_column}] [expr {2 * $quadrant_row}]] x_corner y_corner
  foreach tile $quadrant_tiles {
    lassign $tile column row
    set quadrant_branch [add_buffer $branch_master clkquadrant_${column}_$row \
      [expr {$x_corner + $width / 8}] [expr {$y_corner + $height / 8}]]
    move_pins [list [$quadrant_branch findITerm A]] [[$root_branch findITerm Y] getNet]
    incr branch_count

    set index 0
    foreach tile_buffer [dict get $built $tile] {
      set tile_branch [add_buffer $branch_master clktile_${column}_${row}_[incr index] {*}[tile_centre $column $row]]
      move_pins [list [$tile_branch findITerm A]] [[$quadrant_branch findITerm Y] getNet]
      incr branch_count
      foreach drivers $tile_buffer {
        lassign [centre $drivers] x y
        set tap [add_buffer $branch_master clktap_[incr tap_count] $x $y]
        move_pins [lmap point $drivers {lindex $point 2}] [[$tap findITerm Y] getNet]
        move_pins [list [$tap findITerm A]] [[$tile_branch findITerm Y] getNet]
      }
    }
  }
}
set tree_buffers [expr {$leaf_count + $group_count + $branch_count + $tap_count}]
puts "Top of the tree: $branch_count H-tree buffers and $tap_count taps"

# Legalize the tree
detailed_placement

# Read the constraints again so that the clock is propagated
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock arrival at a pin at SS in ps, midway between early and late
proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk ss]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $found clk ss] * 1e12}]
}

# Balance the leaves by size. A leaf's delay is modelled as intercept plus
# slope times its load, in ps, with the load in flop clock pins (a macro
# clock pin counts as 54); the figures come from trial trees at SS. Each
# round moves a leaf to the size whose modelled delay brings the mean arrival
# of its sinks nearest the target: the latest arrival that every flop leaf
# can reach at its fastest size. A size serves loads up to its third figure,
# which holds the clock pin slew near 50 ps at SS; without that limit, leaves
# of 20 flops on BUFx2 reached 91 ps. Moves that gain less than 1 ps are left
# out, because the model is rough.
set leaf_models {
  BUFx24_ASAP7_75t_SL  {16.0 0.12 1000}
  BUFx16f_ASAP7_75t_SL {16.5 0.16 1000}
  BUFx12f_ASAP7_75t_SL {17.2 0.24 1000}
  BUFx6f_ASAP7_75t_SL  {18.8 0.40 40}
  BUFx4f_ASAP7_75t_SL  {18.0 0.58 30}
  BUFx8_ASAP7_75t_SL   {25.0 0.32 40}
  BUFx3_ASAP7_75t_SL   {22.5 0.75 12}
  BUFx4_ASAP7_75t_SL   {28.5 0.60 24}
  BUFx2_ASAP7_75t_SL   {23.0 1.20 6}
}
proc leaf_delay {master load} {
  global leaf_models
  lassign [dict get $leaf_models $master] intercept slope
  return [expr {$intercept + $slope * $load}]
}
proc leaf_sizes {load} {
  global leaf_models
  dict keys [dict filter $leaf_models script {name model} {expr {$load <= [lindex $model 2]}}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkleaf_* [$inst getName]]} continue
  set load 0
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      incr load [expr {[[[$iterm getInst] getMaster] isBlock] ? 54 : 1}]
    }
  }
  lappend leaves [list $inst $load $sinks]
}

foreach round {1 2 3 4} {
  sta::worst_slack_cmd max
  set arrivals {}
  set target 0
  foreach leaf $leaves {
    lassign $leaf inst load sinks
    set times [lmap sink $sinks {pin_arrival $sink}]
    set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend arrivals $arrival
    if {$load < 54} {
      set fastest [tcl::mathfunc::min {*}[lmap name [leaf_sizes $load] {leaf_delay $name $load}]]
      set target [expr {max($target, $arrival - [leaf_delay [[$inst getMaster] getName] $load] + $fastest)}]
    }
  }

  set resized 0
  foreach leaf $leaves arrival $arrivals {
    lassign $leaf inst load sinks
    set master [[$inst getMaster] getName]
    set wanted [expr {$target - $arrival + [leaf_delay $master $load]}]
    set best $master
    foreach name [leaf_sizes $load] {
      if {abs([leaf_delay $name $load] - $wanted) < abs([leaf_delay $best $load] - $wanted)} {
        set best $name
      }
    }
    if {abs([leaf_delay $best $load] - $wanted) < abs([leaf_delay $master $load] - $wanted) - 1.0} {
      $inst swapMaster [[ord::get_db] findMaster $best]
      incr resized
    }
  }
  puts [format "Leaf balance round %d: leaves from %.1f to %.1f ps, target %.1f ps, %d resized" \
    $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $resized]
}

# Legalize the resized leaves, connect the new cells to the supplies, and
# read the constraints once more so that the port budgets count from the
# final mean arrival
detailed_placement
check_placement -verbose
global_connect
read_constraints
estimate_parasitics -placement

# Measure insertion from the clock port to every flop and macro clock pin at
# SS, midway between early and late arrival so that the derates cancel.
# Clock gates pass the clock on and are no sinks.
proc clock_figures {} {
  global macro_masters
  set times {}
  set macro_times {}
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {![string match ICG* [$cell name]] && [$cell name] ni $macro_masters} {
      lappend pins $pin
    }
  }
  foreach master $macro_masters {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      lappend pins {*}[get_pins -quiet -of_objects $inst -filter "name =~ *clk"]
    }
  }
  sta::worst_slack_cmd max
  foreach pin $pins {
    set cell [[$pin instance] cell]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk ss]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set time [expr {[dict get $found clk ss] * 1e12}]
    lappend times $time
    if {[$cell name] in $macro_masters} {
      lappend macro_times $time
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}] \
    [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
}
set figures [clock_figures]
puts [format "Tree at SS: %d sinks, insertion %.1f / %.1f / %.1f ps, skew %.1f ps, %d macro pins %.1f to %.1f ps" {*}$figures]

# Trace each scan link's two flops up the tree to the cell where their clock
# paths part. A link that parts high has more unshared clock path, whose 5%
# derates cost hold slack at FF.
set clock_paths [dict create]
proc clock_path {iterm} {
  global clock_paths
  set cells {}
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set name [$driver getName]
    if {[dict exists $clock_paths $name]} {
      return [concat $cells [dict get $clock_paths $name]]
    }
    lappend cells $name
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $cells
}
proc parting_cell {first second} {
  set common ""
  foreach a [lreverse $first] b [lreverse $second] {
    if {$a ne $b} break
    set common $a
  }
  return $common
}
proc cell_level {name} {
  global port_buffer
  switch -glob -- $name {
    clkleaf_*     { return leaf_buffer }
    clkgroup_*    { return gate_level }
    clktap_*      { return tap }
    clktile_*     { return tile_buffer }
    clkquadrant_* { return quadrant_buffer }
    clkroot_*     { return root_buffer }
  }
  if {$name eq [$port_buffer getName]} {
    return port_buffer
  }
  return gate_level
}
# The flop that drives a scan input, through any buffers that placement
# put on the link, or none for a chain's first flop
proc scan_source {inst} {
  global scan_flop
  set net [[$inst findITerm SI] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $scan_flop} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
set link_levels {leaf_buffer gate_level tap tile_buffer quadrant_buffer root_buffer port_buffer}
set link_counts [dict create]
set link_slack [dict create]
set link_short [dict create]
foreach level $link_levels {
  dict set link_counts $level 0
  dict set link_slack $level 0.0
  dict set link_short $level 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set source [scan_source $inst]
  if {$source eq ""} continue
  set first [clock_path [$source findITerm CLK]]
  set second [clock_path [$inst findITerm CLK]]
  dict set clock_paths [lindex $first 0] $first
  dict set clock_paths [lindex $second 0] $second
  set level [cell_level [parting_cell $first $second]]
  set slack [get_property [sta::find_pin "[$inst getName]/SI"] slack_min]
  dict incr link_counts $level
  dict set link_slack $level [expr {[dict get $link_slack $level] + $slack}]
  if {$slack < $hold_margin} {
    dict incr link_short $level
  }
}

# Write the report. Setup and hold are as the tree leaves them, before the
# repair stage.
set report [open [file join $build_dir 6_cts_report.txt] w]
puts $report [format "clock sinks %d (flops and macro clock pins) at SS, midway between early and late arrival" [lindex $figures 0]]
puts $report [format "insertion  min %.1f ps  mean %.1f ps  max %.1f ps" {*}[lrange $figures 1 3]]
puts $report [format "skew       %.1f ps  (%d macro clock pins from %.1f to %.1f ps)" {*}[lrange $figures 4 7]]
puts $report [format "cells added  tree %d (%d leaf, %d group, %d H-tree, %d tap buffers)  gate copies %d" \
  $tree_buffers $leaf_count $group_count $branch_count $tap_count $gate_copies]
foreach {label side corner} {"setup at SS" max ss "hold at FF " min ff} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s  worst %.1f ps  total %.1f ps  (before repair)" $label \
    [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}
puts $report "\nSetup at SS by unit, endpoints within 50 ps"
report_units $report max ss
puts $report "\nHold at FF by unit, endpoints within 50 ps"
report_units $report min ff
puts $report "\nScan links by the cell where the clock paths of their flops part, hold at FF before repair"
puts $report [format "%-16s %7s %14s %10s" "paths part at" links "under $hold_margin ps" "mean ps"]
foreach level $link_levels {
  set links [dict get $link_counts $level]
  set mean [expr {$links ? [dict get $link_slack $level] / $links : 0.0}]
  puts $report [format "%-16s %7d %14d %10.1f" $level $links [dict get $link_short $level] $mean]
}
close $report

report_design_area
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -format full_clock_expanded
finish_stage 6_cts legal
