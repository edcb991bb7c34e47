# Clock insertion and skew report of fge

source flow/settings.tcl
set_thread_count $thread_count

# Read the database named by CLOCK_DB, else the clock tree stage's
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
} elseif {[info exists ::env(BUILD_DIR)]} {
  set database [file join $::env(BUILD_DIR) 6_cts.odb]
} else {
  set database build/fge/6_cts.odb
}
set insertion_cap [expr {[info exists ::env(CLOCK_INSERTION_CAP)] ? $::env(CLOCK_INSERTION_CAP) : 350.0}]
set skew_cap [expr {[info exists ::env(CLOCK_SKEW_CAP)] ? $::env(CLOCK_SKEW_CAP) : 80.0}]
puts "Reporting the clock of $database at SS"
if {![file exists $database]} {
  puts "FAIL database $database is missing"
  exit 1
}

# Load the slow corner alone
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $database

# Read the constraints as after the tree, so that the clock is propagated
set ::clock_tree_built 1
read_sdc flow/fge_func.sdc

# Take parasitics from CLOCK_SPEF where one is given, else estimate them
# from the placement with the clock wires on M5 and M6 as the tree stage does
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
}

# Collect the rising arrival at every flop and macro clock pin, midway
# between the early and late arrivals so that the derates cancel. Clock
# gates pass the clock on and are no sinks.
set arrivals {}
set kinds [dict create flop {} macro {}]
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
  if {![dict exists $found clk]} {
    puts "FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set time [expr {[lindex [dict get $found clk] 1] * 1e12}]
  set kind [expr {[$cell name] in $macro_masters ? "macro" : "flop"}]
  dict lappend kinds $kind $time
  lappend arrivals [list $time [get_full_name $pin] $pin]
}
if {![llength $arrivals]} {
  puts "FAIL no clock pin of a flop or macro is reached from clk"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]

proc figures {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $low $mean $high [expr {$high - $low}]
}

# Report the figures by kind of sink
puts [format "%-8s %6s %9s %9s %9s %9s" sinks count "min ps" "mean ps" "max ps" "skew ps"]
foreach kind {flop macro} {
  set times [dict get $kinds $kind]
  if {![llength $times]} continue
  puts [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f" $kind {*}[figures $times]]
}
lassign [figures [lmap item $arrivals {lindex $item 0}]] count low mean high skew
puts [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f" all $count $low $mean $high $skew]

# Find the sink group of a clock pin by tracing its net up through buffers:
# the clock gate it hangs under (copies count with their original), the
# macro it belongs to, or the free flops
set block [ord::get_db_block]
proc net_group {net} {
  global block net_groups
  set name [$net getName]
  if {[info exists net_groups($name)]} {
    return $net_groups($name)
  }
  set group free
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$inst getName]
      if {[regexp {^(.*)_\d+$} $group -> original] && [$block findInst $original] ne "NULL"} {
        set group $original
      }
    } else {
      set input ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} {
        error "clock net $name is driven by [$inst getName] ($master), which passes no clock"
      }
      set group [net_group [$input getNet]]
    }
  }
  set net_groups($name) $group
  return $group
}

set groups [dict create]
foreach item $arrivals {
  lassign $item time name pin
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set group "macro [$inst getName]"
  } else {
    set group [net_group [$iterm getNet]]
  }
  dict lappend groups $group $time
}

# Report insertion by sink group: the free flops, each macro, and the clock
# gates with the latest and the earliest flops
puts "\nInsertion by sink group"
puts [format "%-60s %6s %9s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps" "spread"]
set gate_rows {}
dict for {group times} $groups {
  set row [list $group {*}[figures $times]]
  if {$group eq "free" || [string match "macro *" $group]} {
    puts [format "%-60s %6d %9.1f %9.1f %9.1f %9.1f" {*}$row]
  } else {
    lappend gate_rows $row
  }
}
puts [format "%-60s %6d" "clock gates" [llength $gate_rows]]
set gate_rows [lsort -real -decreasing -index 4 $gate_rows]
puts "Gates with the latest flops"
foreach row [lrange $gate_rows 0 7] {
  puts [format "  %-58s %6d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
puts "Gates with the earliest flops"
foreach row [lrange [lsort -real -index 2 $gate_rows] 0 7] {
  puts [format "  %-58s %6d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}

# Report how far the registers on port paths lie from the mean arrival.
# Clock gates are left out, as they are of the mean.
set port_registers [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[$path_end pin] instance]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[lindex [[$path_end path] pins] end] instance]] 1
}
set offsets {}
foreach item $arrivals {
  lassign $item time name pin
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    lappend offsets [list [expr {$time - $mean}] $name]
  }
}
set offsets [lsort -real -index 0 $offsets]
if {[llength $offsets]} {
  puts [format "\nPort registers: %d, from %+.1f to %+.1f ps of the mean arrival %.1f ps (%s, %s)" \
    [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] $mean [lindex $offsets 0 1] [lindex $offsets end 1]]
} else {
  puts "\nPort registers: none found on paths from or to a port"
}

# Report the worst clock pin slew at SS, which bounds the typical corner's
set slews [lsort -real -index 0 [lmap item $arrivals {list [get_property [lindex $item 2] slew_max] [lindex $item 1]}]]
puts [format "Clock pin slew at SS: at most %.1f ps (%s)" {*}[lindex $slews end]]

# List the earliest and latest sinks
puts "\nEarliest sinks"
foreach item [lrange $arrivals 0 4] {
  puts [format "  %7.1f ps  %s" {*}[lrange $item 0 1]]
}
puts "Latest sinks"
foreach item [lrange $arrivals end-4 end] {
  puts [format "  %7.1f ps  %s" {*}[lrange $item 0 1]]
}

# Judge both caps against every sink
set failures 0
if {$high > $insertion_cap} {
  puts [format "FAIL insertion delay %.1f ps is over the cap of %.1f ps" $high $insertion_cap]
  incr failures
} else {
  puts [format "PASS insertion delay %.1f ps within %.1f ps" $high $insertion_cap]
}
if {$skew > $skew_cap} {
  puts [format "FAIL skew %.1f ps is over the cap of %.1f ps" $skew $skew_cap]
  incr failures
} else {
  puts [format "PASS skew %.1f ps within %.1f ps" $skew $skew_cap]
}
exit [expr {$failures > 0}]
