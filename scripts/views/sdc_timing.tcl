# Flat timing of fge under a hand-off SDC

source flow/settings.tcl

set corner $::env(SDC_TIMING_CORNER)
set sdc $::env(SDC_TIMING_SDC)

# Load the corner's cells, the netlist and its parasitics
foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(SDC_TIMING_NETLIST)
link_design $design_top
read_spef $::env(SDC_TIMING_SPEF)
report_parasitic_annotation
puts "Loaded the flat netlist at [string toupper $corner]"

# Read the constraints and stop on any warning, because a name that matches
# nothing is only a warning in OpenSTA
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  puts "FAIL $sdc does not read: $result"
  exit 1
}
if {[regexp -nocase {warning} $messages]} {
  puts "FAIL $sdc reads with warnings"
  exit 1
}
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  puts "FAIL $sdc loads the sign-off tool's sdc.tcl"
  exit 1
}
puts "SDC read $sdc"

# Average the clock arrival at the flop clock pins, each midway between its
# early and late arrival so that the derates cancel. Clock gates and macros
# are no sinks of the mean. Flops that the clock does not reach in this mode
# are left out and counted. With scan_en at 1 a conditional arc of the clock
# gates is true, so OpenSTA disables their unconditional arc, and with it the
# rising edge to the flops behind them.
set sum 0.0
set count 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match ICG* $cell] || $cell in $macro_masters} {
    continue
  }
  if {![regexp {^(DFFH|SDFH)} $cell]} {
    puts "FAIL [get_full_name $pin] is on $cell, not a rising-edge flop"
    exit 1
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    incr unclocked
    continue
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  puts "FAIL no flop clock pin is reached"
  exit 1
}
puts [format "MEAN %.4f %d %d" [expr {$sum / $count}] $count $unclocked]

# Report the worst slack on each side for the record
foreach side {max min} {
  puts [format "WORST %s %.3f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts "SDC timing done"
