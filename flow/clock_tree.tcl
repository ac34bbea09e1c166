# the flow sources hooks inside a procedure, and the procedures below share these
global block dbu macros row_bands spines columns taps macro_west macro_east tree_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# Clock wires of the tree are priced on M5 rather than by the platform's
# average clock wire, which is two and a half times as resistive.
set_wire_rc -clock -layer M5

# macro rows and bank channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_bands {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend row_bands [list [$box yMin] [$box yMax]]
}
set row_bands [lsort -unique -integer -index 0 $row_bands]

set channels {}
foreach band $row_bands {
  set row_boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == [lindex $band 0]} {
      lappend row_boxes [list [$box xMin] [$box xMax]]
    }
  }
  set row_boxes [lsort -integer -index 0 $row_boxes]
  for {set index 1} {$index < [llength $row_boxes]} {incr index} {
    set left [lindex $row_boxes [expr {$index - 1}] 1]
    set right [lindex $row_boxes $index 0]
    if {$right - $left > 4 * $dbu && $right - $left < 20 * $dbu} {
      lappend channels [expr {($left + $right) / 2}]
    }
  }
}
set channels [lsort -unique -integer $channels]

set macro_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set macro_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set spines {}
for {set index 1} {$index < [llength $row_bands]} {incr index} {
  lappend spines [expr {([lindex $row_bands [expr {$index - 1}] 1] + [lindex $row_bands $index 0]) / 2}]
}

# tap points: one a channel and a strip along each spine, and one in each
# slot that holds no macros
proc slot_is_open {x band} {
  set reach [expr {20 * $::dbu}]
  foreach inst $::macros {
    set box [$inst getBBox]
    if {[$box yMin] == [lindex $band 0] && [$box xMin] < $x + $reach && [$box xMax] > $x - $reach} {
      return 0
    }
  }
  return 1
}

set columns [concat [list [expr {([$die xMin] + $macro_west) / 2}]] $channels [list [expr {($macro_east + [$die xMax]) / 2}]]]
set taps {}
set spine_index 0
foreach spine_y $spines {
  set column_index 0
  foreach x $columns {
    lappend taps [list "${spine_index}_$column_index" $spine_index $x $spine_y]
    incr column_index
  }
  incr spine_index
}
foreach band $row_bands {
  set column_index 1
  foreach x $channels {
    if {[slot_is_open $x $band]} {
      set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
      set nearest 0
      for {set index 1} {$index < [llength $spines]} {incr index} {
        if {abs([lindex $spines $index] - $middle) < abs([lindex $spines $nearest] - $middle)} {
          set nearest $index
        }
      }
      lappend taps [list "open_$column_index" $nearest $x $middle]
    }
    incr column_index
  }
}

# a sink belongs to the open slot that holds it, else to the nearest spine
# and the column of its channel
proc tap_of {x y} {
  set half_slot [expr {22 * $::dbu}]
  foreach tap $::taps {
    lassign $tap name spine tap_x tap_y
    if {[string match open_* $name]} {
      foreach band $::row_bands {
        if {$y >= [lindex $band 0] && $y < [lindex $band 1] && abs($x - $tap_x) < $half_slot && $tap_y > [lindex $band 0] && $tap_y < [lindex $band 1]} {
          return $name
        }
      }
    }
  }
  set spine 0
  for {set index 1} {$index < [llength $::spines]} {incr index} {
    if {abs([lindex $::spines $index] - $y) < abs([lindex $::spines $spine] - $y)} {
      set spine $index
    }
  }
  set column 0
  for {set index 1} {$index < [llength $::columns]} {incr index} {
    if {abs([lindex $::columns $index] - $x) < abs([lindex $::columns $column] - $x)} {
      set column $index
    }
  }
  if {$x < $::macro_west} {
    set column 0
  } elseif {$x > $::macro_east} {
    set column [expr {[llength $::columns] - 1}]
  }
  return "${spine}_$column"
}

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  set width [$master getWidth]
  $inst setLocation [expr {round($x) - $width / 2}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::tree_cells $name
  return $net
}

# sinks on clk, with the macro clock gates set aside
# Every macro clock pin must sit behind a gate of its own. The gate is
# taken off clk, upsized to drive the 25 fF pin, and placed at the pin. The
# post-tree hook hangs it on the nearest register tap.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set macro_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set macro_gates {}
foreach inst $macros {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 948 "Macro [$inst getName] has no clock gate on its clk pin."
  }
  set gate [$driver getInst]
  if {[llength [$net getITerms]] != 2 || [[$gate findITerm CLK] getNet] ne $clock_net} {
    utl::error FLW 949 "Clock gate [$gate getName] of macro [$inst getName] is not alone between clk and the macro."
  }
  $gate swapMaster $macro_gate_master
  lassign [$pin getAvgXY] found x y
  $gate setLocation $x $y
  [$gate findITerm CLK] disconnect
  lappend macro_gates $gate
}
set ::env(SRU_MACRO_GATES) [lmap gate $macro_gates {$gate getName}]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
    lappend sinks $iterm
  }
}

# clock gate copies by region
# The registers behind one gate can lie up to 200 um apart, for example a
# bank's result registers between the bank and the east ports, and the tree
# behind such a gate took 130 ps where a local one takes 50. A gate whose
# registers fall under several taps gets a copy for each further tap with
# enough of them, placed among those registers and fed by the same enable.
# Groups of as few as four get a copy, since a gate that keeps seven far
# registers got a four-level tree across both groups, 15 ps later than any
# other sink.
set copy_minimum 4
set copies 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set regions {}
  foreach load [$gated_net getITerms] {
    if {[$load getInst] eq $gate} {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    dict lappend regions [tap_of $x $y] $load
  }
  set kept [lindex [lsort -integer -decreasing [lmap {region loads} $regions {llength $loads}]] 0]
  set index 0
  dict for {region loads} $regions {
    if {[llength $loads] < $copy_minimum || [llength $loads] == $kept} {
      continue
    }
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $block $master $name]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    lappend sinks [$copy findITerm CLK]
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    incr index
    incr copies
  }

  # The gate itself moves among the registers that it keeps, since the
  # placer leaves it beside its enable logic, up to 120 um from them.
  set sum_x 0
  set sum_y 0
  set loads [lsearch -all -inline -not -exact [lmap load [$gated_net getITerms] {expr {[$load getInst] eq $gate ? "" : $load}}] ""]
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $loads] > 0} {
    $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  }
}
utl::info FLW 947 "Clock gates: $copies copies for registers under other taps."

# trunk north from the clk pin along the empty column
# The root feeds one buffer halfway to the south spine and one at it, which
# drives the north spine, so that both spines lie two stages from the pin.
# No stage has more than about 110 um of wire after it, since one
# unbuffered wire from the pin to the far spine took 50 ps and left a 190 ps
# slew at the ribs.
set tree_cells {}
set trunk_nets {}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set root_y [expr {[$die yMin] + $row_height}]
set root_net [add_buffer clock_trunk_root $trunk_master $trunk_x $root_y $clock_net]
set spine_0_y [lindex $spines 0]
set feed_net(0) [add_buffer clock_trunk_0 $trunk_master $trunk_x [expr {($root_y + $spine_0_y) / 2}] $root_net]
set feed_net(1) [add_buffer clock_trunk_1 $trunk_master $trunk_x $spine_0_y $root_net]
lappend trunk_nets $root_net $feed_net(0) $feed_net(1)

# ribs: three drivers at each spine feed a west, a centre and an east branch
# buffer placed in the middle of the columns that they serve, and every tap
# hangs on its branch, so that all taps sit five stages from the pin
set west_columns {}
set east_columns {}
foreach x $columns {
  if {$x < $trunk_x - $dbu} {
    lappend west_columns $x
  } elseif {$x > $trunk_x + $dbu} {
    lappend east_columns $x
  }
}
set branch_x(west) [expr {([lindex $west_columns 0] + [lindex $west_columns end]) / 2}]
set branch_x(east) [expr {([lindex $east_columns 0] + [lindex $east_columns end]) / 2}]
set branch_x(centre) $trunk_x
set spine_index 0
foreach spine_y $spines {
  foreach side {west centre east} {
    set spine_net [add_buffer "clock_spine_${spine_index}_$side" $trunk_master $trunk_x $spine_y $feed_net($spine_index)]
    lappend trunk_nets $spine_net
    set branch_net($spine_index,$side) [add_buffer "clock_branch_${spine_index}_$side" $trunk_master $branch_x($side) $spine_y $spine_net]
    lappend trunk_nets $branch_net($spine_index,$side)
  }
  incr spine_index
}

# A slot without macros hangs on the centre branch of its nearest spine.
foreach tap $taps {
  lassign $tap name spine tap_x tap_y
  if {[string match open_* $name] || abs($tap_x - $trunk_x) <= $dbu} {
    set side centre
  } elseif {$tap_x < $trunk_x} {
    set side west
  } else {
    set side east
  }
  set tap_net($name) [add_buffer "clock_tap_$name" $tap_master $tap_x $tap_y $branch_net($spine,$side)]
  set tap_net(gates_$name) [add_buffer "clock_tap_gates_$name" $tap_master $tap_x $tap_y $branch_net($spine,$side)]
}

# move every sink to its tap
# Clock gates have a tap of their own in each region, beside the registers'
# tap, so that the tree builder balances the trees behind the gates against
# the registers' trees.
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set name [tap_of $x $y]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set name gates_$name
  }
  $iterm disconnect
  $iterm connect $tap_net($name)
}
# taps left without sinks are removed
set loaded {}
foreach name [lsort [array names tap_net]] {
  set count [expr {[llength [$tap_net($name) getITerms]] - 1}]
  if {$count > 0} {
    lappend loaded [$tap_net($name) getName]
    utl::info FLW 941 "Tap $name: $count sinks."
    continue
  }
  set buffer [[$tap_net($name) getFirstOutput] getInst]
  set tree_cells [lsearch -all -inline -not -exact $tree_cells [$buffer getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tap_net($name)
}

# The ribs run wide and double spaced on M6 along the spines. M7 keeps its
# own width with double spacing, since a via on a wide M7 wire breaks the
# rule that V6 is as wide as the M7 that it lands on.
create_ndr -name clock_trunk -width {M6 0.16} -spacing {M6 0.144 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets [lmap net [concat [list $clock_net] $trunk_nets] {$net getName}]]

# Local trees grow on the tap nets, on reg_clk and behind every clock gate.
# A gated net that is not listed gets no tree.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $macro_gates} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}
# The register clock gets a root buffer at its pin, like clk, so that the
# port drives one cell.
set register_port [$block findBTerm reg_clk]
set register_port_net [$register_port getNet]
set register_loads [$register_port_net getITerms]
set register_pin [$register_port getBBox]
set register_clock [add_buffer clock_register_root $tap_master \
  [expr {([$register_pin xMin] + [$register_pin xMax]) / 2}] [expr {[$die yMin] + $row_height}] $register_port_net]
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_clock
}
set ::env(CTS_ARGS) [concat \
  [list -clk_nets [concat $loaded [list [$register_clock getName]] $gated]] \
  [list -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}] \
  $::env(SRU_CTS_ARGS)]
utl::info FLW 942 "Trunk and ribs: [llength $tree_cells] buffers, [llength $loaded] tap nets, [llength $gated] gated nets, [llength $macro_gates] macro clock gates held back."
