set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# chain plan: eleven chains on clk, one on reg_clk
set clock_chains {clk {0 1 2 3 4 5 6 7 8 9 10} reg_clk {11}}
set first_stage_pattern {*first_stage*}
set reset_pattern {\$_SDFF}
set control_pattern {(valid|count|credit|head|tail|round_robin|grant|busy|state).*}
set end_search 200

proc clock_root {net} {
  if {[info exists ::scan_clock_root($net)]} {
    return $::scan_clock_root($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    # through clock gates, buffers and inverters
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set ::scan_clock_root($net) $root
  return $root
}

proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[incr ::scan_new_nets]"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock, in Hilbert order over the die
set order 10
set scale [expr {double((1 << $order) - 1) / max([$die dx], [$die dy])}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $clock_chains $clock]} {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index $order [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
  lappend flops($clock) [list $key $inst $x $y]
}

# cut each clock's curve into equal pieces, one chain a piece
set chains {}
dict for {clock ports} $clock_chains {
  if {![info exists flops($clock)]} {
    utl::error FLW 932 "no scan flops on $clock"
  }
  set sorted [lsort -integer -index 0 $flops($clock)]
  set count [llength $sorted]
  set pieces [llength $ports]
  set pieces_list {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * $count / $pieces}]
    set last [expr {($piece + 1) * $count / $pieces - 1}]
    set members [lrange $sorted $first $last]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lappend pieces_list [list $centre_x $members]
  }

  # west pieces to the west scan pins
  set port_x {}
  foreach port $ports {
    lassign [[[$block findBTerm "scan_in\[$port\]"] getBBox] xMin] pin_x
    lappend port_x [list $pin_x $port]
  }
  foreach piece [lsort -integer -index 0 $pieces_list] port [lsort -integer -index 0 $port_x] {
    lappend chains [list [lindex $port 1] $clock [lindex $piece 1]]
  }
}

# stitch: scan_in, SI, QN to the next SI, then a buffer to scan_out
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set scan_outputs {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain port clock members
  lassign [[[$block findBTerm "scan_in\[$port\]"] getBBox] xMin] pin_x
  lassign [lindex $members 0] key inst start_x start_y
  lassign [lindex $members end] key inst end_x end_y
  set pin_y [$die yMin]
  if {hypot($end_x - $pin_x, $end_y - $pin_y) < hypot($start_x - $pin_x, $start_y - $pin_y)} {
    set members [lreverse $members]
  }
  set insts [lmap member $members {lindex $member 1}]

  # In functional mode scan_out follows the last flop of its chain, so the
  # chain ends on a flop with a synchronous reset, a control flop where one
  # lies near the end. That keeps scan_out known from reset on, and never
  # leaves a synchronizer's first stage at the end.
  set last_index -1
  foreach pattern [list "$control_pattern$reset_pattern" $reset_pattern] {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
      set name [string map {\\ ""} [[lindex $insts $index] getName]]
      if {[regexp $pattern $name] && ![string match $first_stage_pattern $name]} {
        set last_index $index
        break
      }
    }
    if {$last_index >= 0 && [llength $insts] - $last_index <= $end_search} {
      break
    }
  }
  if {$last_index < 0} {
    utl::error FLW 934 "chain $port has no flop with a reset to end on"
  }
  set insts [concat [lreplace $insts $last_index $last_index] [list [lindex $insts $last_index]]]

  # Each scan_in gets its own buffer at the pin, as the other inputs get
  # theirs at placement, which ran before the chains existed.
  regsub {^SDFHx1} [[[lindex $insts 0] getMaster] getName] BUFx2 buffer_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "scan_in_buffer_$port"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [port_net $block "scan_in\[$port\]"]
  set previous [odb::dbNet_create $block "scan_in_net_$port"]
  [$buffer findITerm Y] connect $previous

  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }

  set out_port [$block findBTerm "scan_out\[$port\]"]
  if {[$out_port getNet] ne "NULL"} {
    lappend scan_outputs [[$out_port getNet] getName]
    $out_port disconnect
  }
  regsub {^SDFHx1} [[[lindex $insts end] getMaster] getName] BUFx2 buffer_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "scan_out_buffer_$port"]
  lassign [[lindex $insts end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$port"]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net

  # every SDFH stores its SI inverted
  set length [llength $insts]
  puts $chain_file "chain $port $clock scan_in\[$port\] scan_out\[$port\] $length inverting [expr {$length % 2}]"
  foreach inst $insts {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
  puts $chain_file "end"
  utl::info FLW 933 "Chain $port on $clock: $length flops."
}
close $chain_file

# The netlist holds scan_out low through ties and buffers, which now drive
# nothing. Remove them back to the first net that still has a load.
set pending [lsort -unique $scan_outputs]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
