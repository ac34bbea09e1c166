# Each local tree is balanced on its own, and a register behind a clock gate
# sees the gate and its tree on top of the tap's. Leaf nets that arrive early
# get a delay buffer a round ahead of their driver, until they come within a
# tolerance of the arrival that nearly every register leaf reaches. The leaf
# drivers that the tree builder sized stay in place, since a small buffer in
# front of many registers is slow and far off its estimate once routed.
#
# SRAM clock pins are aimed 50 ps ahead of the registers. Every SRAM input
# must hold for 50 ps after the clock, and with the SRAMs level with the
# registers that took several hold buffers on each of their 5,520 inputs.
# The read path out of the SRAM gains the same 50 ps.
proc leaf_means {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter is_register_clock] {
    dict lappend arrivals [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {net values} $arrivals {
    lappend means [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return [lsort -real -index 1 $means]
}

# An input may change right at the mean clock arrival, so a register that
# takes it at the mean or later needs its hold time from data delay alone,
# which took a chain of hold buffers on every input. Leaves whose registers
# nearly all take input port data are aimed ahead of the mean instead,
# within the arrival bar on port registers.
proc port_registers {} {
  set registers {}
  foreach cell [all_registers -edge_triggered -clock clk] {
    dict set registers [get_full_name $cell] 0
  }
  set inputs [get_ports -filter "direction == input" {lookup* replay* fill* probe* evict*}]
  set taken {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set taken $cell 1
    }
  }
  return $taken
}

proc port_leaves {taken} {
  set counts {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter is_register_clock] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr counts $net
    if {[dict exists $taken [get_full_name [get_cells -of_objects $pin]]]} {
      dict incr counts "$net taken"
    }
  }
  set leaves {}
  dict for {key count} $counts {
    if {[llength $key] == 2 && $count >= 0.8 * [dict get $counts [lindex $key 0]]} {
      dict set leaves [lindex $key 0] 1
    }
  }
  return $leaves
}

proc balance_leaves {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]] && [$inst isDoNotTouch]} {
      dict set fixed [$inst getName] 1
    }
  }
  estimate_parasitics -placement
  set means [leaf_means]
  set register_means [lsearch -all -inline -not -glob -index 0 $means clock_macro_*]
  set target [lindex $register_means [expr {int(0.97 * ([llength $register_means] - 1))}] 1]
  set macro_lead 50.0
  set port_lead 20.0
  set port_registers [port_registers]
  set port_leaves [port_leaves $port_registers]
  utl::info FLW 950 "Port leaves: [dict size $port_leaves] leaves aimed $port_lead ps early, [dict size $port_registers] registers take input ports."
  set tolerance 12.0
  set added 0
  for {set round 0} {$round < 16} {incr round} {
    set inserted 0
    foreach leaf $means {
      lassign $leaf net mean
      set goal $target
      if {[string match clock_macro_* $net]} {
        set goal [expr {$target - $macro_lead}]
      } elseif {[dict exists $port_leaves $net]} {
        set goal [expr {$target - $port_lead}]
      }
      if {$goal - $mean < $tolerance} {
        continue
      }
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set driver_input [get_pins -quiet "[get_full_name $driver]/A"]
      if {[llength $driver_input] == 0} {
        set driver_input [get_pins -quiet "[get_full_name $driver]/CLK"]
      }
      if {[dict exists $fixed [get_full_name $driver]] || [llength $driver_input] != 1} {
        set loads [get_pins -of_objects [get_nets $net] -filter "is_register_clock"]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $loads -buffer_name clock_delay -net_name clock_delay
      } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $driver_input -buffer_name clock_delay -net_name clock_delay
      }
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    incr added $inserted
    estimate_parasitics -placement
    set means [leaf_means]
    set port_leaves [port_leaves $port_registers]
  }
  utl::info FLW 944 [format "Leaf balance: %d delay buffers in %d rounds, target %.1f ps." $added $round $target]
}
