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
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries of the corner, as the insertion delay check takes them
set libraries {}
foreach group {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $found]} {
      lappend libraries [lindex $found 0]
    }
  }
}
if {[llength $libraries] != 15} {
  fail "expected 15 cell libraries for $corner, found [llength $libraries]"
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

# design
set spef ""
if {[info exists ::env(NETLIST)]} {
  read_liberty [input MODEL]
  read_verilog [input NETLIST]
  link_design [input TOP]
} else {
  set design [input DESIGN]
  if {[string match *.odb $design]} {
    read_db $design
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $design
  }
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
