# usage: as port_slack.tcl, with NETLIST, TOP and MODEL, and PATHS=prefix or LATENCY=file
#        openroad -no_init -exit checks/timing_model.tcl
source [file join [file dirname [info script]] port_slack.tcl]

# worst path of every endpoint, for the model's own constraint or delay
if {[info exists ::env(PATHS)]} {
  report_checks -path_delay max -format json -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $::env(PATHS)_max.json
  report_checks -path_delay min -format json -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $::env(PATHS)_min.json
}

# clock insertion that the model carries
if {[info exists ::env(LATENCY)]} {
  with_output_to_variable text {
    report_clock_latency -clock clk -include_internal_latency -digits 3
  }
  set handle [open $::env(LATENCY) w]
  puts $handle $text
  puts $handle "pin_arrival [get_property [get_pins u_sru/clk] arrival_max_rise]"
  close $handle
}
