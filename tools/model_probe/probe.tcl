# usage: NETLIST=file.v [OUT=file.lib] | MODEL=file.lib, TOOL -no_init -exit probe.tcl
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]
foreach library $libraries {
  read_liberty $library
}

if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  read_verilog wrapper.v
  link_design probe_top
} else {
  read_verilog $::env(NETLIST)
  link_design probe
}

create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {a b c}]
set_output_delay 50 -clock clk [get_ports {q1 q2}]
if {![info exists ::env(MODEL)]} {
  set_load 20 [get_nets con]
}
puts "setup slack of c: [format %.2f [get_property [get_ports c] slack_max]] ps"

if {[info exists ::env(OUT)]} {
  write_timing_model -library_name probe -cell_name probe $::env(OUT)
}
