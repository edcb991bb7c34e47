# Floorplan of fge

source flow/common.tcl
load_stage 1_synth
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cell area with every flop at its scan flop's area
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $plain_flop_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}

# Fixed outline. The scan netlist of the frozen RTL at LANES = 4 held
# 20,871 um2 with its macros, which at 54% and 1.3:1 gives 639 rows of
# 0.27 um and 4,154 sites of 0.054 um. The die adds the margin on each side.
set core_width 224.316
set core_height 172.530
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cell area %.1f um2 with scan flops, core %.3f x %.3f um" $cell_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find one macro by its master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Core edges. place_macro rounds a macro up onto the routing tracks, so the
# macros on the north and east edges start a tenth of a micron inside.
set left $core_margin
set bottom $core_margin
set right [expr {$core_margin + $core_width - 0.1}]
set top [expr {$core_margin + $core_height - 0.1}]

# Macro sizes
foreach master $macro_masters {
  set cell [[ord::get_db] findMaster $master]
  set macro_width($master) [expr {double([$cell getWidth]) / $dbu}]
  set macro_height($master) [expr {double([$cell getHeight]) / $dbu}]
}
set ram_width $macro_width(fakeram_256x64)
set ram_height $macro_height(fakeram_256x64)
set table_width $macro_width(fakeram_256x128)
set table_height $macro_height(fakeram_256x128)
set file_width $macro_width(fakeregfile_128x64)
set file_height $macro_height(fakeregfile_128x64)

# Line buffers in the west corners, FT in the north-east corner, OA0 and OA1
# in the south-east corner with a channel for OA1's pins between them
set origin(LB0) [list $left [expr {$top - $ram_height}]]
set origin(LB1) [list $left $bottom]
set origin(FT) [list [expr {$right - $table_width}] [expr {$top - $table_height}]]
set origin(OA1) [list [expr {$right - $file_width}] $bottom]
set origin(OA0) [list [expr {$right - 2 * $file_width - $oa_channel}] $bottom]

# Queue pairs west of FT, below the band of record registers
set queue_bottom [expr {$top - $record_band - $file_height}]
set queue_right [expr {$right - $table_width - $ft_channel}]
set origin(Q3) [list [expr {$queue_right - $file_width}] $queue_bottom]
set origin(Q2) [list [expr {$queue_right - 2 * $file_width}] $queue_bottom]
set origin(Q1) [list [expr {$queue_right - 3 * $file_width - $queue_channel}] $queue_bottom]
set origin(Q0) [list [expr {$queue_right - 4 * $file_width - $queue_channel}] $queue_bottom]

# Place the macros
foreach {name plan} $macro_plan {
  set inst [find_macro [dict get $plan master] [dict get $plan pattern]]
  place_macro -macro_name [$inst getName] -location $origin($name) -orientation [dict get $plan orient]
  $inst setPlacementStatus FIRM
  set macro($name) $inst
  puts "$name [$inst getName] at $origin($name) [dict get $plan orient]"
}

# Keep cells a short way off each pin edge that faces a pin channel, so that
# its pins can be reached from the side on M4
foreach {name plan} $macro_plan {
  if {[dict get $plan front] ne "pins"} continue
  set box [$macro($name) getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set channel [expr {round($pin_channel * $dbu)}]
  if {[dict get $plan orient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $halo - $channel}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $halo + $channel}]
  }
  set core [$block getCoreArea]
  set x1 [expr {max($x1, [$core xMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Place pins along one edge between two points, spread evenly
proc place_pins_along {pins edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $position]; set layer $pin_layer_horizontal }
      east  { set location [list $die_width $position]; set layer $pin_layer_horizontal }
      south { set location [list $position 0]; set layer $pin_layer_vertical }
      north { set location [list $position $die_height]; set layer $pin_layer_vertical }
    }
    set size [expr {$edge in {west east} ? {0.2 0.024} : {0.024 0.2}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Port names in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]} $name -> index
        lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Sample pins between the line buffers
set smp_pins [port_names {smp_tdata* smp_tuser* smp_tvalid smp_tlast smp_tready}]
place_pins_along $smp_pins west [expr {$bottom + $ram_height + $macro_halo}] [expr {$top - $ram_height - $macro_halo}]

# Denoised pins between OA and FT
set dn_pins [port_names {dn_tdata* dn_tuser* dn_tvalid dn_tlast dn_tready}]
place_pins_along $dn_pins east [expr {$bottom + $file_height + $macro_halo}] [expr {$top - $table_height - $macro_halo}]

# Record pins over the east half of the north edge, short of FT
set rec_pins [port_names {rec_tdata* rec_tuser* rec_tvalid rec_tlast rec_tready}]
place_pins_along $rec_pins north [expr {$left + $core_width / 2}] [expr {$right - $table_width - $macro_halo}]

# Clock, reset and test pins in the middle of the south edge
set middle [expr {$left + $core_width / 2}]
place_pins_along {test_mode scan_en clk rst_n} south [expr {$middle - 2.0}] [expr {$middle + 2.0}]

# One pair of scan pins under each sixteenth of the width, where its chain runs
set slot [expr {$core_width / $scan_chain_count}]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set from [expr {$left + $i * $slot + $slot / 2 - 0.5}]
  place_pins_along [list "$scan_in_port\[$i\]" "$scan_out_port\[$i\]"] south $from [expr {$from + 1.0}]
}

# Taps and end caps, with rows cut around the macros by their halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# One tie cell for each load. Synthesis ties every constant to a single
# cell (hilomap -singleton), whose constant-0 net ran from the west line
# buffers to the frame-totals macro on the east edge, 541 ps at its far
# end against the 320 ps limit at SS (W3). Global placement then puts each
# new tie cell beside its load.
foreach tie [list $tie_low $tie_high] {
  lassign $tie tie_cell tie_port
  set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_lib/$tie_cell/$tie_port
}
set tie_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    incr tie_count
  }
}
puts "Tie cells after repair_tie_fanout: $tie_count"

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, M5 and M6 straps, and M8 and M9 straps with the supply pins on
# M9. Narrow M7 straps under the M9 straps join M6 to M8, because pdngen
# leaves M6 unconnected when asked to stack vias from M6 to M8. The cut
# pitches keep the via arrays within the spacing of V6 and V8.
# M7 to M9 repeat every 10.8 um. At 21.6 um the queue macros' 2 mW each
# reached M7 only along M6 straps up to 11 um long, and sign-off's drop was
# 3.44% on VDD and 3.66% on VSS (W2); the same solve on R2's placement with
# the grid at 10.8 um gave 1.14% on VDD (runs/ir_grid.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.4 -pitch 10.8 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across each macro's M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Routing layers
set_parasitics

finish_stage 2_floorplan floorplan

# Report the outline
set report [open [file join $build_dir 2_floorplan.txt] w]
set macro_area 0.0
foreach {name plan} $macro_plan {
  set master [$macro($name) getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "core           %.3f x %.3f um" $core_width $core_height]
puts $report [format "aspect         %.3f" [expr {$core_width / $core_height}]]
puts $report [format "cell area      %.1f um2 (scan flops counted)" [expr {$cell_area - $macro_area}]]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.1f%%" [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts $report "tie cells      $tie_count (one for each load)"
close $report
