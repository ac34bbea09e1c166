source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_route.odb 5_6_eco_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set work $::env(SRU_ECO_WORK)
set started [clock seconds]

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getId]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The routed edit is timed on sign-off's extraction of it. The constraints
# are read after the parasitics, since the port budgets count from the
# register whose clock arrives nearest the mean when they are read.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SRU_ECO_ROUTED_SPEF)
}
set ::clock_tree_built 1
source $::env(SRU_FUNC_SDC)
set_propagated_clock [all_clocks]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair runs only where the edit left setup negative or hold under the
# flow's margin, and only adds cells: every cell of the database is held
# while it works, and only its buffers are legalized.
set repaired 0
if {$setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN) * 1e-12} {
  set held {}
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set before [net_pins]
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -skip_last_gasp
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations {*}$::env(SRU_REPAIR_TIMING_ARGS)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $present [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $present [$inst getName]]} {
      incr repaired
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [net_pins]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_7_eco_drc.rpt -verbose 1
  if {[file size $::env(REPORTS_DIR)/5_7_eco_drc.rpt] > 0} {
    utl::error FLW 987 "ECO: the router left violations after the repair"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set output [open $work/close.txt w]
puts $output "setup $setup (before any repair)"
puts $output "hold $hold (before any repair)"
puts $output "repair_cells $repaired"
puts $output "seconds [expr {[clock seconds] - $started}]"
close $output
orfs_write_db $results/5_7_eco.odb
orfs_write_sdc $results/5_7_eco.sdc
