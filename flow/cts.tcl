# Clock tree of fge

source flow/common.tcl
load_stage 5_place
read_constraints
set_parasitics

# Estimate clock wires on M5 and M6, where the tree runs. The platform's
# clock value (51 ohm/um) is nearly three times M5's and inflates the tree.
set_wire_rc -clock -layers {M5 M6}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tree shape. Spans are half perimeters of a cluster's box in um.
set leaf_size 20
set leaf_span 24.0
set group_size 8
set group_span 50.0
set strong_load 5
set tap_size 8
set tile_taps 4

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

# Split points {x y item} into clusters of at most size points and span um.
# Each cut halves the longer side of the box in proportion to the clusters
# on either side, so that the clusters come out nearly equal.
proc split_points {points size span} {
  global dbu
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && ($width + $height) <= $span * $dbu)} {
    return [list $points]
  }
  set clusters [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {int(round(double($count) * ($clusters / 2) / $clusters))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  return [concat [split_points [lrange $sorted 0 $cut-1] $size $span] \
    [split_points [lrange $sorted $cut end] $size $span]]
}

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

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

# Points of clock pins: a flop's origin, or the middle of a macro's pin
proc pin_points {iterms} {
  lmap iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
    } else {
      lassign [[$iterm getInst] getLocation] x y
      list $x $y $iterm
    }
  }
}

# Sort the loads of the port buffer into sink groups: the flops of each clock
# gate, the clock pins of each macro, and the free flops
set gate_groups {}
set macro_groups [dict create]
set free_flops {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macro_groups $inst $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set sinks {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks $sink
      }
    }
    lappend gate_groups [list $inst $sinks]
  } else {
    lappend free_flops $iterm
  }
}
puts "Sinks: [llength $gate_groups] clock gates, [llength $free_flops] free flops, [dict size $macro_groups] macros"

# Build one sink group: leaf buffers over clusters of its sinks (one for a
# macro's pins), and drivers over clusters of its leaf buffers. A clock gate
# drives its first cluster and copies of it the others; the free flops and
# the macros get group buffers. A driver of strong_load leaves or more is the
# larger size. Return the drivers' clock pins.
set leaf_count 0
set group_count 0
set gate_copies 0
proc build_group {kind driver sinks} {
  global leaf_size leaf_span group_size group_span strong_load leaf_master macro_leaf_master
  global gate_master strong_gate_master group_master strong_group_master
  global leaf_count group_count gate_copies block
  if {$kind eq "macro"} {
    set leaves [list [pin_points $sinks]]
  } else {
    set leaves [split_points [pin_points $sinks] $leaf_size $leaf_span]
  }
  set leaf_points {}
  foreach leaf $leaves {
    lassign [centre $leaf] x y
    set master [expr {$kind eq "macro" ? $macro_leaf_master : $leaf_master}]
    set buffer [add_buffer $master clkleaf_[incr leaf_count] $x $y]
    move_pins [lmap point $leaf {lindex $point 2}] [[$buffer findITerm Y] getNet]
    lappend leaf_points [list $x $y [$buffer findITerm A]]
  }

  set inputs {}
  set copy 0
  foreach group [split_points $leaf_points $group_size $group_span] {
    lassign [centre $group] x y
    set strong [expr {[llength $group] >= $strong_load}]
    if {$kind eq "gate"} {
      set master [[ord::get_db] findMaster [expr {$strong ? $strong_gate_master : $gate_master}]]
      if {$copy == 0} {
        set gate $driver
        $gate swapMaster $master
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set gate [odb::dbInst_create $block $master "[$driver getName]_$copy"]
        foreach pin {ENA SE} {
          [$gate findITerm $pin] connect [[$driver findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[[$driver findITerm GCLK] getNet] getName]_$copy"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        incr gate_copies
      }
      place_at $gate $x $y
      set input [$gate findITerm CLK]
    } else {
      set gate [add_buffer [expr {$strong ? $strong_group_master : $group_master}] clkgroup_[incr group_count] $x $y]
      set net [[$gate findITerm Y] getNet]
      set input [$gate findITerm A]
    }
    move_pins [lmap point $group {lindex $point 2}] $net
    lappend inputs [list $x $y $input]
    incr copy
  }
  return $inputs
}

# Build the gate level, so that every flop and macro clock pin sits two cells
# below it
set group_inputs {}
foreach item $gate_groups {
  lappend group_inputs {*}[build_group gate {*}$item]
}
lappend group_inputs {*}[build_group free {} $free_flops]
dict for {macro pins} $macro_groups {
  lappend group_inputs {*}[build_group macro {} $pins]
}
puts "Gate level: [llength $group_inputs] drivers ($gate_copies gate copies, $group_count group buffers) over $leaf_count leaf buffers"

# Build the top as a buffered H-tree over the box of the gate level. Each
# branch is a buffer at the branch point that drives one wire, to the centre
# of a quadrant or from there to the centre of one of its four tiles, so
# that every path from the root to a tile has the same wires. One net over
# the same points estimated the quadrants 20 ps apart. At each tile centre,
# tile buffers of at most tile_taps taps drive the taps, and each tap drives
# at most tap_size gate-level drivers.
set xs [lmap point $group_inputs {lindex $point 0}]
set ys [lmap point $group_inputs {lindex $point 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}]
set height [expr {[tcl::mathfunc::max {*}$ys] - $y_low + 1}]
set tiles [dict create]
foreach point $group_inputs {
  lassign $point x y
  dict lappend tiles [list [expr {4 * ($x - $x_low) / $width}] [expr {4 * ($y - $y_low) / $height}]] $point
}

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
    if {[dict exists $tiles [list $column $row]]} {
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

    set taps {}
    foreach cluster [split_points [dict get $tiles $tile] $tap_size 1e9] {
      lassign [centre $cluster] x y
      set tap [add_buffer $branch_master clktap_[incr tap_count] $x $y]
      move_pins [lmap point $cluster {lindex $point 2}] [[$tap findITerm Y] getNet]
      lappend taps [list $x $y [$tap findITerm A]]
    }
    set index 0
    foreach cluster [split_points $taps $tile_taps 1e9] {
      set tile_branch [add_buffer $branch_master clktile_${column}_${row}_[incr index] {*}[tile_centre $column $row]]
      move_pins [list [$tile_branch findITerm A]] [[$quadrant_branch findITerm Y] getNet]
      move_pins [lmap point $cluster {lindex $point 2}] [[$tile_branch findITerm Y] getNet]
      incr branch_count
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
close $report

report_design_area
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -format full_clock_expanded
finish_stage 6_cts legal
