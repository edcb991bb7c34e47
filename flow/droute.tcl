# Detailed route of fge

source flow/common.tcl

# Route with twelve threads, pinned so that the result repeats
set_thread_count 12
load_stage 8_groute
set ::clock_tree_built 1
read_constraints
set_parasitics

# The router keeps a new V1 cut 18 nm from any other, the technology LEF's
# spacing, but the sign-off deck asks for 23 nm corner to corner between two
# cuts with M2 end-caps (V1.S.2), as the router's cuts and the cells' are.
# The router's own cuts sit on its tracks and never meet that corner; the V1
# cuts inside a cell (clock gates and scan flops join M1 pieces through M2)
# lie off them. R6's one DRC marker was such a pair: a VIA12 that the router
# dropped on the M1 of an ICGx6p67DC's CLK pin, 10 nm across and 18 nm up
# from the cell's own cut (runs/tree_order_scan.rst). So each cell cut gets a
# V1 obstruction grown by the difference, 5 nm, for the routing only: the
# router's 18 nm from it then gives 23 nm or more from the cut itself. The
# obstructions are removed before the database is written.
set cut_margin [expr {round((0.023 - 0.018) * [[ord::get_db_block] getDbUnitsPerMicron])}]

proc cell_cut_obstructions {margin} {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set cuts {}
  set obstructions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {![dict exists $cuts $name]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $v1} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $v1} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set cuts $name $boxes
    }
    set boxes [dict get $cuts $name]
    if {[llength $boxes] == 0} {
      continue
    }
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box $boxes {
      lassign $box xl yl xh yh
      switch $orient {
        R0 {set ax [list $xl $xh]; set ay [list $yl $yh]}
        MX {set ax [list $xl $xh]; set ay [list [expr {$height - $yh}] [expr {$height - $yl}]]}
        MY {set ax [list [expr {$width - $xh}] [expr {$width - $xl}]]; set ay [list $yl $yh]}
        R180 {set ax [list [expr {$width - $xh}] [expr {$width - $xl}]]
              set ay [list [expr {$height - $yh}] [expr {$height - $yl}]]}
        default {error "cell [$inst getName] has orientation $orient"}
      }
      lappend obstructions [odb::dbObstruction_create $block $v1 \
        [expr {$x0 + [lindex $ax 0] - $margin}] [expr {$y0 + [lindex $ay 0] - $margin}] \
        [expr {$x0 + [lindex $ax 1] + $margin}] [expr {$y0 + [lindex $ay 1] + $margin}]]
    }
  }
  return $obstructions
}

set cut_obstructions [cell_cut_obstructions $cut_margin]
puts "V1 obstructions over cell cuts: [llength $cut_obstructions]"

# Route on the signal layers that set_parasitics gives (M2 to M7),
# reporting the violations every few passes so that a run that stops
# converging shows early
detailed_route \
  -output_drc [file join $build_dir 9_droute_drc.rpt] \
  -drc_report_iter_step 5 -save_guide_updates -verbose 1

# Stop on a net that is left unrouted
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}

foreach obstruction $cut_obstructions {
  odb::dbObstruction_destroy $obstruction
}

global_connect
finish_stage 9_droute legal
write_def [file join $build_dir 9_droute.def]
