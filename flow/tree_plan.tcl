# Clock tree plan of fge

# Split points {x y item} into clusters of at most size points and span um.
# Each cut halves the longer side of the box in proportion to the clusters
# on either side, so that the clusters come out nearly equal.
proc split_points {points size span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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

# Lower left corner, width and height of the box of points {x y ...}, one
# unit wider and higher so that every point falls inside
proc point_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  list $x_low $y_low [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}] [expr {[tcl::mathfunc::max {*}$ys] - $y_low + 1}]
}

# Clock pin by its name in a plan, {instance pin}
proc plan_pin {name} {
  set inst [[ord::get_db_block] findInst [lindex $name 0]]
  if {$inst eq "NULL"} {
    error "clock tree plan names a missing instance [lindex $name 0]"
  }
  return [$inst findITerm [lindex $name 1]]
}

# Sort the loads of the clock port's buffer into sink groups: the flops of
# each clock gate, the clock pins of each macro, and the free flops. Each
# group is {kind gate sinks}.
proc sink_groups {root_net} {
  set gates {}
  set macros [dict create]
  set free {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend macros [$inst getName] $iterm
    } elseif {[string match ICG* [$master getName]]} {
      set sinks {}
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend sinks $sink
        }
      }
      lappend gates [list gate [$inst getName] $sinks]
    } else {
      lappend free $iterm
    }
  }
  set groups $gates
  lappend groups [list free {} $free]
  dict for {name pins} $macros {
    lappend groups [list macro $name $pins]
  }
  return $groups
}

# Plan the tree over the clock pins where they stand. Leaves hold at most
# leaf_size flops within leaf_span, a gate-level driver (the clock gate or a
# copy of it, or a group buffer) at most group_size leaves within
# group_span, and a macro's clock pins make one leaf. The drivers fall into
# a 4 by 4 grid of tiles over their box, each tile's drivers into taps of at
# most tap_size, and the taps into tile buffers of at most tile_taps. The
# plan is a list of tiles {column row tile_buffers}, a tile buffer a list of
# taps, a tap a list of drivers {kind gate copy leaves}, and a leaf a list
# of clock pins {instance pin}.
proc plan_tree {root_net} {
  global leaf_size leaf_span group_size group_span tap_size tile_taps
  set drivers {}
  foreach group [sink_groups $root_net] {
    lassign $group kind gate sinks
    if {$kind eq "macro"} {
      set leaves [list [pin_points $sinks]]
    } else {
      set leaves [split_points [pin_points $sinks] $leaf_size $leaf_span]
    }
    set leaf_points {}
    foreach leaf $leaves {
      set names [lmap point $leaf {
        set iterm [lindex $point 2]
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]
      lappend leaf_points [list {*}[centre $leaf] $names]
    }
    set copy 0
    foreach cluster [split_points $leaf_points $group_size $group_span] {
      lappend drivers [list {*}[centre $cluster] [list $kind $gate $copy [lmap point $cluster {lindex $point 2}]]]
      incr copy
    }
  }

  lassign [point_box $drivers] x_low y_low width height
  set tiles [dict create]
  foreach point $drivers {
    lassign $point x y
    dict lappend tiles [list [expr {4 * ($x - $x_low) / $width}] [expr {4 * ($y - $y_low) / $height}]] $point
  }

  set plan {}
  foreach tile [lsort [dict keys $tiles]] {
    set taps {}
    foreach cluster [split_points [dict get $tiles $tile] $tap_size 1e9] {
      lappend taps [list {*}[centre $cluster] [lmap point $cluster {lindex $point 2}]]
    }
    set tile_buffers {}
    foreach cluster [split_points $taps $tile_taps 1e9] {
      lappend tile_buffers [lmap point $cluster {lindex $point 2}]
    }
    lappend plan [list {*}$tile $tile_buffers]
  }
  return $plan
}

# Write a plan, one line for each driver:
# column row tile_buffer tap kind gate copy leaves
proc write_plan {plan file} {
  set handle [open $file w]
  puts $handle "# Written by flow/global.tcl: clock tree plan, one line for each gate-level driver"
  set tile_buffer_index 0
  set tap_index 0
  foreach tile $plan {
    lassign $tile column row tile_buffers
    foreach tile_buffer $tile_buffers {
      incr tile_buffer_index
      foreach tap $tile_buffer {
        incr tap_index
        foreach driver $tap {
          puts $handle [list $column $row $tile_buffer_index $tap_index {*}$driver]
        }
      }
    }
  }
  close $handle
}

# Read a plan back into the nested form of plan_tree
proc read_plan {file} {
  set handle [open $file r]
  set tiles [dict create]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line column row tile_buffer tap kind gate copy leaves
    set key [list [list $column $row] $tile_buffer $tap]
    if {![dict exists $tiles {*}$key]} {
      dict set tiles {*}$key {}
    }
    dict set tiles {*}$key [linsert [dict get $tiles {*}$key] end [list $kind $gate $copy $leaves]]
  }
  close $handle
  set plan {}
  dict for {tile tile_buffers} $tiles {
    lappend plan [list {*}$tile [lmap {index taps} $tile_buffers {dict values $taps}]]
  }
  return $plan
}
