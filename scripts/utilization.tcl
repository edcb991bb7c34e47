# Utilization report of fge

source flow/settings.tcl
set_thread_count 1

# Report the database named by UTIL_DB, else the final one
if {[info exists ::env(UTIL_DB)]} {
  set database $::env(UTIL_DB)
} elseif {[info exists ::env(BUILD_DIR)]} {
  set database [file join $::env(BUILD_DIR) final.odb]
} else {
  set database build/fge/final.odb
}

# Take the starting figure from the globally placed scan netlist beside it
if {[info exists ::env(UTIL_START_DB)]} {
  set start_database $::env(UTIL_START_DB)
} else {
  set start_database [file join [file dirname $database] 4_global.odb]
}

# Cap the utilization at 70% of the core, the usual limit of routability
# for an ASAP7 block of this size, whose 7.5-track rows leave few M2 and M3
# tracks for pin access. It also stays below the global placer's target
# density (place_density, 72%), which must exceed the utilization.
set utilization_max [expr {[info exists ::env(UTIL_MAX)] ? double($::env(UTIL_MAX)) : 70.0}]

# Stop with a failure
proc fail {text} {
  puts "UTILIZATION FAIL: $text"
  exit 1
}

# Open a database of its own and return its block
proc open_block {path} {
  if {![file isfile $path]} {
    fail "database $path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

# Return the core size and area in um, failing on a block without a floorplan
proc core_area {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$area <= 0} {
    fail "$path has no core area"
  }
  return [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $area]
}

# Return the area of one instance in um2
proc inst_area {inst dbu} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Read the database
puts "Reading $database"
set block [open_block $database]
set dbu [$block getDbUnitsPerMicron]
lassign [core_area $block $database] core_width core_height core

# Sort the instances into kinds. Clock tree cells are the buffers, inverters
# and clock gates that drive a net of clock type, as the tree stage marks them.
set kinds {logic clock taps fill macros}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {[string match CORE* $type]} {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
        break
      }
    }
  } else {
    fail "[$inst getName] is a [$master getName] of class $type, neither a cell nor a macro"
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [inst_area $inst $dbu]}]
}
if {$count(logic) == 0} {
  fail "$database holds no logic cells"
}

# Report the areas
set labels {logic "logic cells" clock "clock tree cells" taps "tap cells" fill "fill and decap" macros "macros"}
puts [format "%-18s %8s %11s %7s" kind count "area um2" core]
foreach kind $kinds {
  puts [format "%-18s %8d %11.1f %6.1f%%" [dict get $labels $kind] $count($kind) $area($kind) [expr {100.0 * $area($kind) / $core}]]
}
puts [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height $core]

# Add cells, taps and macros, leaving fill out
set used [expr {$area(logic) + $area(clock) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core}]
puts [format "utilization %.1f%% (%.1f um2 of cells, taps and macros)" $utilization $used]

# Measure the starting utilization as the floorplan check does, every
# instance but taps and end caps over the core
puts "Reading $start_database for the starting utilization"
set start_block [open_block $start_database]
set start_dbu [$start_block getDbUnitsPerMicron]
lassign [core_area $start_block $start_database] start_width start_height start_core
set start_area 0.0
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set start_area [expr {$start_area + [inst_area $inst $start_dbu]}]
}
if {$start_area <= 0} {
  fail "$start_database holds no cells"
}
set start_utilization [expr {100.0 * $start_area / $start_core}]
puts [format "starting utilization %.1f%% of %.3f x %.3f um (target %.0f%%, aspect %.3f)" \
  $start_utilization $start_width $start_height [expr {100 * $core_utilization}] [expr {$start_width / $start_height}]]
if {abs($start_width - $core_width) > 0.001 || abs($start_height - $core_height) > 0.001} {
  fail "the core of $database differs from the core of $start_database"
}

# Judge against the cap
if {$utilization > $utilization_max} {
  fail [format "utilization %.1f%% is above %.1f%%" $utilization $utilization_max]
}
puts [format "UTILIZATION PASS: %.1f%% of the core, cap %.1f%%, starting %.1f%%" $utilization $utilization_max $start_utilization]
