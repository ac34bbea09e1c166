source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# extracted parasitics at both corners
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
# routed parasitics as sign-off extracts them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SRU_ROUTED_SPEF)
}

# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints choose when they are read, so they are read
# once the extracted parasitics are in.
set ::clock_tree_built 1
source $::env(SRU_FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Nothing to mend leaves the database as the router wrote it.
# The parasitics are sign-off's own, so setup is repaired to the slack
# that release 1.2 signed off with less 5 ps, and 5 ps more, because the
# hold repair below may spend setup slack (a 48 ps hold cell on an input
# cost the worst path 3.8 ps in r27).
set setup_margin 22
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= $setup_margin && $hold_slack >= $::env(HOLD_SLACK_MARGIN)} {
  utl::info FLW 950 "No setup or hold violations, the routed database stands."
  orfs_write_db $results/5_4_eco.odb
  orfs_write_sdc $results/5_4_eco.sdc
  exit
}

# net pins before the edits, to find the wires that must be redone
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# repair on the extracted parasitics
# Cells outside the repaired paths stay where they are while the new and
# resized ones are legalized.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations {*}$::env(SRU_REPAIR_TIMING_ARGS)

# setup spent by the hold buffers
# A design that sets SRU_ECO_SETUP_AFTER_HOLD repairs setup again, keeping
# every buffer, since hold buffers on its port inputs took the last setup
# margin (sru_eco1, run r36).
if {[info exists ::env(SRU_ECO_SETUP_AFTER_HOLD)]} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations {*}$::env(SRU_REPAIR_TIMING_ARGS)
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 951 "ECO: $touched nets to route again."
global_route -end_incremental

# detailed routing as in the flow
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router's own extraction after the edits, for the log only. It reads
# the clock trunk faster than sign-off does, and the final parasitics come
# from flow/extract.tcl.
extract $results/5_4_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc
