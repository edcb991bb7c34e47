# Shared steps of the OpenROAD stages

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

# Read the technology, cell and macro abstracts
proc read_abstracts {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read the slow and fast corners with the macros' typical views in both
proc read_corners {} {
  global macro_libs
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Load the database of the previous stage with its timing views
proc load_stage {name} {
  global build_dir dont_use_cells
  read_corners
  read_db [file join $build_dir $name.odb]
  set_dont_use $dont_use_cells
}

# Read constraints and stop on any warning, because a name that matches
# nothing is only a warning in OpenSTA
proc read_strict {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} result]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp -nocase {warning} $messages]} {
    error "$file stops the flow:\n$messages"
  }
}

proc read_constraints {} {
  read_strict flow/fge_func.sdc
}

# Parasitics from placement and the platform's layer values
proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constrained {} {
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  if {[regexp {Warning} $messages]} {
    error "timing setup:\n$messages"
  }
  puts "Every endpoint is constrained"
}

# Stop on a macro that is unplaced, turned, off the grid, outside the core or
# overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not placed and fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macro $name is turned ([$inst getOrient])"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "[llength $macros] macros are placed legally"
}

# Stop on a supply pin without a net or a supply net that is not connected.
# Before legalization the cells are not on the rails, so only the grid and
# the macros are traced.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options -error_file [file join $::build_dir $net.grid_errors.rpt]
  }
  puts "Every supply pin reaches the grid"
}

# Run the checks that every stage owes and write its database. The layout is
# a netlist, a floorplan (cells not yet legal) or a legal placement.
proc finish_stage {name layout} {
  global build_dir
  check_constrained
  if {$layout ne "netlist"} {
    check_macros
    check_supplies [expr {$layout eq "legal"}]
  }
  write_db [file join $build_dir $name.odb]
}

# Report slack by unit, the top-level instance of each endpoint
proc report_units {handle side corner} {
  set units {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
    set pin [$path_end pin]
    set unit [lindex [split [get_full_name [$pin instance]] .] 0]
    if {$unit eq ""} {
      set unit ports
    } elseif {![string match u_* $unit]} {
      set unit top
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0]
    }
    lassign [dict get $units $unit] worst failing
    dict set units $unit [list [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}]]
  }
  puts $handle [format "%-12s %10s %8s" unit "worst ps" failing]
  foreach {unit figures} [lsort -stride 2 -index {1 0} -real $units] {
    puts $handle [format "%-12s %10.1f %8d" $unit {*}$figures]
  }
}

# Count hold misses by the kind of pin they end at
proc hold_misses {} {
  set counts [dict create scan 0 data 0 other 0]
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$path_end pin]]
    switch -glob -- $pin {
      */SI    { dict incr counts scan }
      */SE    { dict incr counts other }
      */D     { dict incr counts data }
      default { dict incr counts other }
    }
  }
  return $counts
}

# Class each hold buffer by the pins its chain ends at
proc buffer_class {inst} {
  set kinds {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} [[$sink getMaster] getName]]} {
      lappend kinds [buffer_class $sink]
    } else {
      lappend kinds [expr {$pin eq "SI" ? "scan" : ($pin eq "D" ? "data" : "other")}]
    }
  }
  set kinds [lsort -unique $kinds]
  return [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
}

# Count the cells that are not in a set of names, by the class of their sinks
proc new_buffer_classes {before} {
  set classes [dict create scan 0 data 0 other 0 mixed 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    dict incr classes [buffer_class $inst]
  }
  return $classes
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Move every port buffer to its pin, and for the record outputs also the
# register and the cells between it and the buffer. The records budget counts
# from the clock pin, which leaves only about 60 ps of wire once the tree
# takes its 350 ps. The other port buffers are moved so that the wire to the
# pin is driven by the buffer and the block's timing model stays true.
proc move_port_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk"} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$pin yMin] + [$pin yMax]) / 2))}]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          [$iterm getInst] setLocation $x $y
          incr moved
        }
      }
      continue
    }
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      $driver setLocation $x $y
      incr moved
      set master [[$driver getMaster] getName]
      if {![string match rec_* [$bterm getName]] || ![regexp {^(BUF|INV)} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $moved
}
