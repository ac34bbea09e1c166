set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# macro clock gates onto the register tree
# The tree was built without the SRAM clock gates, since the tree builder
# would give the macros a tree of their own that runs far ahead of the
# flops. Each gate hangs on the nearest register tap, and the leaf balance
# below brings its macro pin level with the registers.
set taps {}
foreach net [$block getNets] {
  if {[string match clock_tap_*_net [$net getName]] && ![string match clock_tap_gates_* [$net getName]]} {
    lappend taps [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
  }
}
set index 0
foreach name $::env(SRU_MACRO_GATES) {
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $best
  set leaf [[$gate findITerm GCLK] getNet]
  $leaf setSigType CLOCK
  $leaf rename "clock_macro_${index}_net"
  incr index
}
utl::info FLW 945 "$index macro clock gates joined the register taps."
estimate_parasitics -placement

source [file join [file dirname [info script]] leaf_balance.tcl]
balance_leaves
source [file join [file dirname [info script]] scan_order.tcl]

# spare flops held once the tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# constraints against the built tree
# The port budgets count from the mean arrival of the tree, which the
# constraints find only once the tree exists, so they are read again here.
set ::clock_tree_built 1
source $::env(SRU_FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper {*}$::env(SRU_REPAIR_TIMING_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
