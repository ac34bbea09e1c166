source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set work $::env(SRU_ECO_WORK)
set started [clock seconds]

# timing of the start on sign-off's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SRU_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(SRU_FUNC_SDC)
set_propagated_clock [all_clocks]
set figures [open $work/timing_start.txt w]
puts $figures "setup [sta::worst_slack_cmd max]"
puts $figures "hold [sta::worst_slack_cmd min]"
close $figures
report_worst_slack -max
report_worst_slack -min

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  if {[dict exists $::renamed_to $name]} {
    set name [dict get $::renamed_to $name]
  }
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 970 "ECO: no instance $name in the start database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 971 "ECO: no net $name in the start database"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# net pins, to find the wires that must be redone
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
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# the difference, one edit a line
set cells {}
set registers {}
set new_nets {}
set pins {}
set moves {}
set ports {}
set clocks {}
set renames {}
set removes {}
set predicted {}
set input [open $::env(SRU_ECO_DIFF)]
foreach line [split [read $input] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  set rest [lrange $fields 1 end]
  switch -- [lindex $fields 0] {
    net { lappend new_nets [lindex $rest 0] }
    cell { lappend cells $rest }
    register { lappend registers $rest }
    pin { lappend pins $rest }
    move { lappend moves $rest }
    port { lappend ports $rest }
    clock { lappend clocks $rest }
    rename { lappend renames $rest }
    remove { lappend removes [lindex $rest 0] }
    dead { lappend predicted [lindex $rest 0] }
    default { utl::error FLW 972 "ECO: cannot read '$line'" }
  }
}
close $input
utl::info FLW 973 "ECO: [llength $cells] cells and [llength $registers] registers to add, [llength $moves] pins and [llength $ports] ports to move, [llength $renames] registers renamed, [llength $removes] removed."

remove_fillers
set before [net_pins]
global_route -start_incremental

# scan chains of the start
set chains {}
set input [open $::env(SRU_ECO_CHAINS)]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[string match "chain *" $line]} {
    set header $line
    set members {}
  } elseif {$line eq "end"} {
    lappend chains [list $header $members]
  } else {
    lappend members $line
  }
}
close $input

# renamed registers keep their cell, wires and chain place
set renamed_to {}
foreach pair $renames {
  lassign $pair old_name new_name
  set inst [find_inst $old_name]
  dict set renamed_to $old_name $new_name
  if {![$inst rename [escaped $new_name]]} {
    utl::error FLW 974 "ECO: cannot rename $old_name to $new_name"
  }
  set chains [lmap chain $chains {
    lassign $chain header members
    list $header [lmap member $members {expr {$member eq $old_name ? $new_name : $member}}]
  }]
}

# nets of the difference
set nets {}
foreach name $new_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}

# loads of each new net, to place the new cells near them
set master_of {}
foreach cell $cells {
  dict set master_of [lindex $cell 0] [lindex $cell 1]
}
foreach register $registers {
  dict set master_of [lindex $register 0] [lindex $register 1]
}
proc master_of {name} {
  if {[dict exists $::master_of $name]} {
    return [$::db findMaster [dict get $::master_of $name]]
  }
  return [[find_inst $name] getMaster]
}
set loads {}
set touches {}
foreach entry $pins {
  lassign $entry name pin reference
  set master [master_of $name]
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 975 "ECO: [$master getName] has no pin $pin"
  }
  lassign [split $reference :] kind targets
  if {$kind eq "net" && [$mterm getIoType] eq "INPUT"} {
    dict lappend loads $targets [list new $name]
  }
  if {$kind eq "old"} {
    foreach target $targets {
      set place [net_place [find_net $target]]
      if {$place ne {}} {
        dict lappend touches $name $place
      }
    }
  }
}
foreach entry $moves {
  lassign $entry name pin reference
  lassign [split $reference :] kind targets
  if {$kind eq "net"} {
    dict lappend loads $targets [list old $name]
  }
}
foreach entry $ports {
  lassign $entry port reference
  lassign [split $reference :] kind targets
  if {$kind eq "net"} {
    set box [[$block findBTerm [escaped $port]] getBBox]
    dict lappend loads $targets [list place [list [$box xMin] [$box yMin]]]
  }
}
set output_of {}
foreach entry $pins {
  lassign $entry name pin reference
  lassign [split $reference :] kind targets
  set mterm [[master_of $name] findMTerm $pin]
  if {$kind eq "net" && [$mterm getIoType] eq "OUTPUT"} {
    dict lappend output_of $name $targets
  }
}

# A new cell goes to the middle of its loads, once they have a place. A new
# register goes among the start cells that its own cone touches.
set target {}
set unplaced {}
proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
foreach register $registers {
  set name [lindex $register 0]
  set places {}
  if {[dict exists $touches $name]} {
    set places [dict get $touches $name]
  }
  foreach net [dict get $output_of $name] {
    if {[dict exists $loads $net]} {
      foreach load [dict get $loads $net] {
        lassign $load kind load_name
        if {$kind eq "old"} {
          lappend places [centre [find_inst $load_name]]
        } elseif {$kind eq "new" && [dict exists $touches $load_name]} {
          lappend places {*}[dict get $touches $load_name]
        }
      }
    }
  }
  if {[llength $places] == 0} {
    lappend unplaced $name
    continue
  }
  dict set target $name [mean $places]
}

# A register whose cone holds only new cells goes among the start cells of
# its own unit, the longest prefix of its name that start cells share.
if {[llength $unplaced]} {
  set unit_sum {}
  foreach inst [$block getInsts] {
    set parts [split [$inst getName] .]
    lassign [centre $inst] x y
    for {set depth 1} {$depth < [llength $parts]} {incr depth} {
      set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .]
      if {[dict exists $unit_sum $prefix]} {
        lassign [dict get $unit_sum $prefix] sum_x sum_y count
        dict set unit_sum $prefix [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
      } else {
        dict set unit_sum $prefix [list $x $y 1]
      }
    }
  }
}
foreach name $unplaced {
  set parts [split $name .]
  set found 0
  for {set depth [expr {[llength $parts] - 1}]} {$depth >= 1} {incr depth -1} {
    set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict exists $unit_sum $prefix]} {
      lassign [dict get $unit_sum $prefix] sum_x sum_y count
      dict set target $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set found 1
      break
    }
  }
  if {!$found} {
    utl::error FLW 976 "ECO: register $name touches no cell of the start and shares no unit with one"
  }
}
set waiting [lmap cell $cells {lindex $cell 0}]
while {[llength $waiting]} {
  set still {}
  foreach name $waiting {
    set places {}
    set ready 1
    foreach net [dict get $output_of $name] {
      if {![dict exists $loads $net]} {
        continue
      }
      foreach load [dict get $loads $net] {
        lassign $load kind load_name
        switch $kind {
          old { lappend places [centre [find_inst $load_name]] }
          place { lappend places $load_name }
          new {
            if {[dict exists $target $load_name]} {
              lappend places [dict get $target $load_name]
            } else {
              set ready 0
            }
          }
        }
      }
    }
    if {!$ready} {
      lappend still $name
      continue
    }
    if {[llength $places] == 0 && [dict exists $touches $name]} {
      set places [dict get $touches $name]
    }
    if {[llength $places] == 0} {
      utl::error FLW 977 "ECO: cell $name drives nothing"
    }
    dict set target $name [mean $places]
  }
  if {[llength $still] == [llength $waiting]} {
    utl::error FLW 983 "ECO: new cells form a loop: [lrange $still 0 9]"
  }
  set waiting $still
}

# Spare cells take the new gates that they match, where one lies near
# enough: the change is then metal only at that gate.
set spare_reach [expr {$::env(SRU_ECO_SPARE_UM) * $dbu}]
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} {
    continue
  }
  regsub {x[0-9p]+f?_ASAP7.*} [[$inst getMaster] getName] "" base
  dict lappend spares $base $inst
}

set instance_of {}
set added {}
set reused {}
foreach cell $cells {
  lassign $cell name master_name
  regsub {x[0-9p]+f?_ASAP7.*} $master_name "" base
  set place [dict get $target $name]
  set best ""
  if {$spare_reach > 0 && [dict exists $spares $base]} {
    set best_distance $spare_reach
    foreach spare [dict get $spares $base] {
      set gap [distance [centre $spare] $place]
      if {$gap <= $best_distance} {
        set best $spare
        set best_distance $gap
      }
    }
  }
  if {$best ne ""} {
    dict set spares $base [lsearch -all -inline -not -exact [dict get $spares $base] $best]
    # the spare and its tie nets are held, so the hold is lifted for the cut
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      set tie_net [$iterm getNet]
      if {[$iterm isInputSignal] && $tie_net ne "NULL"} {
        set held [$tie_net isDoNotTouch]
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch $held
      }
    }
    dict set instance_of $name $best
    lappend reused "$name [$best getName]"
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 978 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set instance_of $name $inst
  lappend added $name
}
foreach register $registers {
  lassign $register name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 978 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  set place [dict get $target $name]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set instance_of $name $inst
  lappend added $name
}

# Of the start nets that carry a wanted signal, the one whose driver lies
# nearest takes the new load.
proc pick {reference place} {
  lassign [split $reference :] kind targets
  if {$kind eq "net"} {
    return [dict get $::nets $targets]
  }
  set best ""
  foreach target $targets {
    set net [find_net $target]
    set net_place [net_place $net]
    set gap [expr {$net_place eq {} ? 1e18 : [distance $net_place $place]}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

set lost {}
foreach entry $pins {
  lassign $entry name pin reference
  if {[dict exists $instance_of $name]} {
    set inst [dict get $instance_of $name]
    set place [dict get $target $name]
  } else {
    set inst [find_inst $name]
    set place [centre $inst]
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend lost [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [pick $reference $place]
}
foreach entry $moves {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend lost [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [pick $reference [centre $inst]]
}
foreach entry $ports {
  lassign $entry port reference
  set bterm [$block findBTerm [escaped $port]]
  set box [$bterm getBBox]
  if {[$bterm getNet] ne "NULL"} {
    lappend lost [[$bterm getNet] getName]
    $bterm disconnect
  }
  $bterm connect [pick $reference [list [$box xMin] [$box yMin]]]
}

# clock leaves of new registers, the one whose sinks lie nearest
foreach entry $clocks {
  lassign $entry name leaves
  set place [dict get $target $name]
  set best ""
  foreach leaf $leaves {
    set net [find_net $leaf]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [centre [$iterm getInst]]
      }
    }
    set gap [distance [mean $sinks] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  [[dict get $instance_of $name] findITerm CLK] connect $best
}

# New registers join a scan chain of their clock leaf, ahead of the flop
# that follows that leaf's last flop on the chain, so the chain keeps its
# last flop. A chain without the leaf takes the flop nearest the new one.
proc chain_clock {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

foreach register $registers {
  set name [lindex $register 0]
  set inst [dict get $instance_of $name]
  set leaf [[$inst findITerm CLK] getNet]
  set clock [chain_clock $leaf]
  set choices {}
  set index 0
  foreach chain $chains {
    lassign $chain header members
    if {[lindex $header 2] eq $clock} {
      set on_leaf {}
      foreach member $members {
        if {[[[find_inst $member] findITerm CLK] getNet] eq $leaf} {
          lappend on_leaf [lsearch -exact $members $member]
        }
      }
      lappend choices [list $index [llength $members] $on_leaf]
    }
    incr index
  }
  if {[llength $choices] == 0} {
    utl::error FLW 979 "ECO: no scan chain on $clock for $name"
  }
  set shortest [lindex [lsort -integer -index 1 $choices] 0 1]
  set chosen ""
  foreach choice [lsort -integer -index 1 $choices] {
    lassign $choice index length on_leaf
    if {[llength $on_leaf] && $length + 1 - $shortest <= 4} {
      set chosen $choice
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex [lsort -integer -index 1 $choices] 0]
  }
  lassign $chosen index length on_leaf
  lassign [lindex $chains $index] header members
  if {[llength $on_leaf]} {
    set position [expr {min([tcl::mathfunc::max {*}$on_leaf] + 1, [llength $members] - 1)}]
  } else {
    set place [dict get $target $name]
    set position 0
    set best_gap ""
    for {set member 0} {$member < [llength $members]} {incr member} {
      set gap [distance [centre [find_inst [lindex $members $member]]] $place]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best_gap $gap
        set position $member
      }
    }
  }
  set follower [find_inst [lindex $members $position]]
  set scan_input [$follower findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect [[$follower findITerm SE] getNet]
  $scan_input connect [[$inst findITerm QN] getNet]
  lappend lost [$previous getName]
  lset chains $index [list $header [linsert $members $position $name]]
  utl::info FLW 980 "ECO: $name on chain [lindex $header 1] ahead of [lindex $members $position]."
}

# Removed registers leave their chain: what followed takes their scan input.
set removed {}
set orphans {}
foreach name $removes {
  set inst [find_inst $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$load getName]]} {
        $iterm disconnect
        $iterm connect $scan_input
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend lost [[$iterm getNet] getName]
    }
  }
  if {$output ne "NULL"} {
    lappend orphans [$output getName]
  }
  odb::dbInst_destroy $inst
  lappend removed $name
  set chains [lmap chain $chains {
    lassign $chain header members
    list $header [lsearch -all -inline -not -exact $members $name]
  }]
}

# Old cells whose loads all went are removed, back to nets that still have
# one. Spares, flops, clock gates and macros stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set pending [lsort -unique $lost]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set master_name [[$driver getMaster] getName]
    if {[string match spare_* [$driver getName]] || [$driver isBlock]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name] || [dict exists $instance_of [plain [$driver getName]]]} {
      continue
    }
    set alive 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set alive 1
      }
    }
    if {$alive} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend removed [plain [$driver getName]]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name $orphans {
  set net [$block findNet $name]
  if {$net ne "NULL" && [has_loads $net]} {
    utl::error FLW 988 "ECO: $name of a removed register still has loads, such as a buffer on its scan path"
  }
}
set unexpected [lmap name $removed {expr {$name in $removes || $name in $predicted ? [continue] : $name}}]
set kept [lmap name $predicted {expr {$name in $removed ? [continue] : $name}}]
if {[llength $unexpected] || [llength $kept]} {
  utl::warn FLW 981 "ECO: removed beyond the difference: $unexpected; predicted dead but kept: $kept"
}

# only the new cells move: every start cell is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $instance_of [plain [$inst getName]]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set rerouted {}
dict for {name pin_list} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pin_list} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [plain $name]
  }
}
global_route -end_incremental

# the renewed chains, as the flow writes them
set output [open $results/scan_chains.txt w]
foreach chain $chains {
  lassign $chain header members
  lassign $header word port clock scan_in scan_out
  set length [llength $members]
  puts $output "chain $port $clock $scan_in $scan_out $length inverting [expr {$length % 2}]"
  puts $output [join $members "\n"]
  puts $output "end"
}
close $output

# names for the except list of the sign-off's frozen check: removed cells,
# both names of a renamed register, and added registers
set excepted $removed
foreach pair $renames {
  lappend excepted {*}$pair
}
foreach register $registers {
  lappend excepted [lindex $register 0]
}
set output [open $work/frozen_except.txt w]
puts $output "except = \[[join [lmap name [lsort -unique $excepted] {string cat \" $name \"}] {, }]\]"
close $output

set output [open $work/edit.txt w]
puts $output "added [llength $added] $added"
puts $output "spares [llength $reused] [join $reused {, }]"
puts $output "removed [llength $removed] $removed"
puts $output "renamed [llength $renames] [join $renames {, }]"
puts $output "rerouted [llength $rerouted] $rerouted"
puts $output "seconds [expr {[clock seconds] - $started}]"
close $output
utl::info FLW 982 "ECO: [llength $added] cells added, [llength $reused] spares used, [llength $removed] removed, [llength $rerouted] nets to route again."

orfs_write_db $results/5_5_eco_edit.odb
orfs_write_sdc $results/5_5_eco_edit.sdc
