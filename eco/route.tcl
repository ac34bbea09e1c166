source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_edit.odb 5_5_eco_edit.sdc
set_propagated_clock [all_clocks]
set started [clock seconds]

# Only the nets whose wires the edit took off are routed again, the rest is
# loaded as it stands.
set report $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt
detailed_route -output_drc $report -verbose 1
# The kit has no diode cell, so antennas are mended by bridges in the router.
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antennas.log]} {
  detailed_route -bridge_antennas -output_drc $report -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antennas.log]} {
    utl::error FLW 986 "ECO: antenna violations are left, see $::env(REPORTS_DIR)/5_6_eco_antennas.log"
  }
}
if {[file size $report] > 0} {
  utl::error FLW 984 "ECO: the router left violations, see $report"
}
if {![design_is_routed]} {
  utl::error FLW 985 "ECO: nets are left unrouted"
}

set output [open $::env(SRU_ECO_WORK)/route.txt w]
puts $output "seconds [expr {[clock seconds] - $started}]"
close $output
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_route.sdc
