# Port timing of fge, flat or through its timing model

source flow/settings.tcl

set corner $::env(PORT_TIMING_CORNER)
set form $::env(PORT_TIMING_FORM)

# Load the corner's cells and the design
foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
if {$form eq "model"} {
  read_liberty $::env(PORT_TIMING_LIBERTY)
  read_verilog $::env(PORT_TIMING_WRAPPER)
  link_design ${design_top}_wrapper
} else {
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design $design_top
  read_spef $::env(PORT_TIMING_SPEF)
}
puts "Loaded the $form view at [string toupper $corner]"

# Constrain the ports against the clock edge at the port. Both forms take
# a propagated clock: the model holds the block's tree in its arcs, and
# under an ideal clock OpenSTA would take its clock tree path off again.
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
if {$form eq "flat"} {
  report_parasitic_annotation
}

# Print the worst path of each port: slack from each input, arrival at each
# output
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
foreach side {max min} {
  set worst {}
  foreach path_end [find_timing_paths -from $data_inputs -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set slack [$path_end slack]
    if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
      dict set worst $start $slack
    }
  }
  dict for {port slack} $worst {
    puts [format "PORT input %s %s %.3f" $side $port [expr {$slack * 1e12}]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set port [get_full_name [$path_end pin]]
    puts [format "PORT output %s %s %.3f" $side $port [expr {[$path_end data_arrival_time] * 1e12}]]
  }
}
puts "Port timing done"
