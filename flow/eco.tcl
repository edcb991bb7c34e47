# Timing ECO of fge on the routed database, by threshold flavour only
#
# The cells of the three flavours (R, L, SL) share their layout, so a swap
# between them leaves every wire, via and filler in place and needs no routing.
# The detailed router of this OpenROAD routes again every net that has guides,
# and there is no incremental mode across sessions (runs/eco.rst, E2 and E3),
# so an ECO that adds cells costs a whole detailed route. This one does not.
#
# On an extraction of the routed layout, with margins over the spread between
# this extraction and sign-off's:
#   - a pin over the slew limit gets its driver one flavour faster, in each
#     round while it stays over;
#   - an endpoint short of hold at FF, in func or in shift, gets the cells of
#     its worst hold path one flavour slower, each only if the setup slack at SS
#     through it stays above a guard;
#   - an endpoint short of setup at SS gets the combinational cells of its
#     worst path one flavour faster, each only if the hold slack at FF through
#     it stays above a guard.

source flow/common.tcl
load_stage 10_fill
set ::clock_tree_built 1
read_constraints
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]

set eco_slew_limit 320.0
set eco_slew_margin 5.0
set eco_hold_margin 3.0
set eco_setup_guard 25.0
set eco_setup_margin 3.0
set eco_hold_guard 15.0
set eco_rounds 4

# Extract the routed layout, the same RC for both corners
proc extract {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $build_dir $name.spef]
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
extract 11_eco

# Worst setup at SS and hold at FF in func, and hold at FF in shift. Reading
# the shift constraints adds them to the functional ones, so setup is taken
# in func only.
proc slack_figures {} {
  set figures {}
  read_strict flow/fge_shift.sdc
  set shift_hold [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
  read_constraints
  foreach {side corner} {max ss min ff} {
    lappend figures [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
  }
  lappend figures $shift_hold
  return $figures
}
set figure_format "func setup at SS %.1f ps, hold at FF %.1f ps; shift hold at FF %.1f ps"
set routed_slack [slack_figures]
puts [format "Routed: $figure_format" {*}$routed_slack]

# The flavour of a master, and the same cell in another flavour
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return $tag
  }
  return ""
}
proc swap_flavour {inst direction} {
  global db dont_use_cells
  set master [[$inst getMaster] getName]
  set order {R L SL}
  set tag [flavour $master]
  if {$tag eq ""} {
    return 0
  }
  set index [expr {[lsearch $order $tag] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_[lindex $order $index]" name
  # The flow's dont-use list keeps repair from choosing a cell; a cell
  # already in the netlist (a scan flop) may take its own other flavour
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && ![string match $pattern $master]} {
      return 0
    }
  }
  set target [$db findMaster $name]
  if {$target eq "NULL" || $target eq ""} {
    return 0
  }
  # replace_cell keeps the timing graph in step, where a bare swapMaster
  # stopped the timer on its next query
  replace_cell [get_cells [$inst getName]] $name
  return 1
}

# Pins over the slew limit less the margin, at the worst corner in func. The
# limit is set on the whole design, which also takes in clock pins that the
# libraries allow more; drivers in the clock network are never swapped.
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition $::eco_slew_limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Worst slack through an instance's output pins, in ps: setup (max) at SS or
# hold (min) at FF
proc slack_through {inst side corner} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path_end [find_timing_paths -through $pin -path_delay $side -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
  }
  return $worst
}

# The instances of a hold path between its start and its end, without the
# clock network: a path from an input port that sign-off times against a
# register's clock pin lists that pin's clock path too, and the first try of
# E4 slowed 27 clock buffers that way
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}
proc path_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end-1] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq "" || [clock_cell $db_inst]} continue
    set name [$db_inst getName]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

set slew_swaps 0
set hold_swaps 0
set setup_swaps 0
set swapped [dict create]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changes 0

  # Slew: the driver of each pin over the limit, one flavour faster. The
  # drivers are found in the database, so no timing object outlives a swap.
  set drivers {}
  foreach pin_name [slew_pins [expr {$eco_slew_limit - $eco_slew_margin}]] {
    # A bus bit of a macro matches as written, other names with their
    # brackets escaped
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
      error "slew report names $pin_name, which is not one pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[$other getInst] getName]
      }
    }
  }
  foreach name [lsort -unique $drivers] {
    # A driver may be sped up again in a later round while its pins stay
    # over (W4: one step from RVT left a scan enable buffer 8 ps over),
    # never one that a hold swap slowed
    if {([dict exists $swapped $name] && [dict get $swapped $name] ne "slew")
        || [clock_cell [$block findInst $name]]} continue
    if {[swap_flavour [$block findInst $name] 1]} {
      dict set swapped $name slew
      incr slew_swaps
      incr changes
    }
  }

  # Hold in func and in shift: the cells of each short path, one flavour
  # slower. The cells are gathered in both modes and judged for setup in func,
  # since the shift constraints, read over the functional ones, give setup
  # figures that do not hold in func.
  set cells {}
  foreach sdc {flow/fge_func.sdc flow/fge_shift.sdc} {
    read_strict $sdc
    foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$eco_hold_margin * 1e-12}]] {
      lappend cells {*}[path_cells $path_end]
    }
  }
  read_constraints
  foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $swapped $name]} continue
    if {[slack_through $inst max ss] < $eco_setup_guard} continue
    if {[swap_flavour $inst -1]} {
      dict set swapped $name hold
      incr hold_swaps
      incr changes
    }
  }

  # Setup in func: the combinational cells of each short path, one flavour
  # faster. A cell may step again in a later round while its path stays
  # short, never one that a hold swap slowed. Flops keep their flavour, since
  # a faster flop also changes its own hold check.
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$eco_setup_margin * 1e-12}]] {
    lappend cells {*}[path_cells $path_end]
  }
  foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    if {[dict exists $swapped $name] && [dict get $swapped $name] ne "setup"} continue
    if {[slack_through $inst min ff] < $eco_hold_guard} continue
    if {[swap_flavour $inst 1]} {
      dict set swapped $name setup
      incr setup_swaps
      incr changes
    }
  }
  puts [format "ECO round %d: %d swaps; $figure_format" $round $changes {*}[slack_figures]]
  if {$changes == 0} break
}

# Report
set final_slack [slack_figures]
set report [open [file join $build_dir 11_eco_report.txt] w]
puts $report [format "routed         $figure_format" {*}$routed_slack]
puts $report "flavour swaps  $slew_swaps for slew (faster), $hold_swaps for hold (slower), $setup_swaps for setup (faster)"
puts $report [format "after the ECO  $figure_format" {*}$final_slack]
puts $report "\nSwapped cells"
foreach name [lsort [dict keys $swapped]] {
  puts $report "  [dict get $swapped $name]  $name  [[[$block findInst $name] getMaster] getName]"
}
puts $report "\nHold at FF by unit in func, endpoints within 50 ps"
report_units $report min ff
close $report

# The list of swaps, which flow/eco_apply.tcl applies to the filled database
# in a session of its own. This session's database is never written: the
# extraction rewrites the wires of every net in it (W5 on E5 streamed a GDS
# with 19 wire pieces missing and 26,368 V1 enclosure markers), while the
# swaps alone leave every wire as routed.
set swap_list [open [file join $build_dir 11_eco_swaps.txt] w]
foreach name [lsort [dict keys $swapped]] {
  puts $swap_list "$name [[[$block findInst $name] getMaster] getName]"
}
close $swap_list
