# Apply the flavour swaps that flow/eco.tcl chose to the filled database of
# fge, in a session without extraction, so that every wire stays as routed

source flow/common.tcl
load_stage 10_fill
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set swap_file [file join $build_dir 11_eco_swaps.txt]
if {![file isfile $swap_file]} {
  error "the swap list $swap_file is missing"
}
set handle [open $swap_file]
set swaps 0
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    error "unparsed line in $swap_file: $line"
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    error "$swap_file names $name and $master, which the database lacks"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $old ""] ne [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]} {
    error "$name would change from $old to $master, which is not a flavour swap"
  }
  replace_cell [get_cells [$inst getName]] $master
  incr swaps
}
close $handle
puts "Applied $swaps flavour swaps from $swap_file"

global_connect
finish_stage 11_eco legal
