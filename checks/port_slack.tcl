# usage: CORNER=SS|FF MODE=func|shift SDC=file.sdc OUT=slack.tsv
#        DESIGN=file.def|file.odb [SPEF=file.spef] | NETLIST=top.v TOP=name MODEL=model.lib
#        openroad -no_init -exit checks/port_slack.tcl
# Writes the worst setup and hold slack of every port, in ps.

proc fail {message} {
  puts "FAIL port_slack: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name ni {CORNER MODE TOP OUT} && ![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
  return $::env($name)
}

set corner [input CORNER]
set mode [input MODE]
set sdc [input SDC]
source [file join [file dirname [info script]] asap7.tcl]

# libraries of the corner
read_corner_libraries $corner

# design
set spef ""
if {[info exists ::env(NETLIST)]} {
  read_liberty [input MODEL]
  read_verilog [input NETLIST]
  link_design [input TOP]
} else {
  read_layout [input DESIGN]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [input SPEF]
    read_spef $spef
  }
}

# constraints as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# A net that was timed before the loads were set keeps its old model until
# the parasitics are read again.
if {$spef ne ""} {
  read_spef $spef
}
report_worst_slack -max
report_worst_slack -min

set handle [open [input OUT] w]
set count 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  if {$direction ni {input output} || $port in {VDD VSS}} {
    continue
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  puts $handle [join [list $port $direction $setup $hold] \t]
  incr count
}
close $handle
puts "ports $count"
