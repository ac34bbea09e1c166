# openroad -exit check_floorplan.tcl, with SRU_DEF, SRU_CONFIG and
# PLATFORM_DIR in the environment; exits 1 on any miss
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(SRU_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
check [expr {$aspect >= 1.0 && $aspect <= 1.2}] \
  [format "aspect %.3f (die %.1f x %.1f um), limit 1.0 to 1.2" $aspect $width $height]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
check [expr {abs($utilization - 60) <= 5}] \
  [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2), target 60 +- 5" $utilization $cell_area $macro_area]

# macros
check [expr {[llength $macros] == 40}] "[llength $macros] macros, 40 expected"
set row_of {}
foreach y [lsort -real -unique [lmap inst $macros {microns [lindex [$inst getLocation] 1]}]] {
  dict set row_of $y [dict size $row_of]
}
check [expr {[dict size $row_of] == 3}] "[dict size $row_of] macro rows, 3 expected"
set wrong {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  set row [dict get $row_of [microns $y]]
  set orient [$inst getOrient]
  set allowed [expr {$row == 2 ? {R180 MX} : {MY R0}}]
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || $orient ni $allowed
      || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "[$inst getName] $orient"
  }
}
check [expr {[llength $wrong] == 0}] "macro masters, fixed status and orientation (north row flipped in y) [join $wrong {, }]"

# pins face the partner across a channel
set facing 0
foreach inst $macros {
  set pin_box [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set east [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [expr {$east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && $gap > 10 * $dbu && $gap < 14 * $dbu} {
      incr facing
    }
  }
}
check [expr {$facing == 40}] "$facing of 40 macros face a partner across a 12 um channel"

# keep-outs
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check [expr {$soft >= 20}] "$soft soft blockages at channel mouths"
set halo_hits 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - 2 * $dbu + 1 && [$row_box xMin] < [$box xMax] + 2 * $dbu - 1
        && [$row_box yMax] > [$box yMin] - 2 * $dbu + 1 && [$row_box yMin] < [$box yMax] + 2 * $dbu - 1} {
      incr halo_hits
    }
  }
}
check [expr {$halo_hits == 0}] "no rows within the 2 um macro halo ($halo_hits)"

# pins by interface
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return unplaced
  }
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  set layer_name [$layer getName]
  if {[$box xMin] <= [$die xMin]} {
    return "left $layer_name [expr {([$box yMin] + [$box yMax]) / 2}]"
  } elseif {[$box xMax] >= [$die xMax]} {
    return "right $layer_name [expr {([$box yMin] + [$box yMax]) / 2}]"
  } elseif {[$box yMin] <= [$die yMin]} {
    return "bottom $layer_name [expr {([$box xMin] + [$box xMax]) / 2}]"
  }
  return "top $layer_name [expr {([$box xMin] + [$box xMax]) / 2}]"
}

# spines: the two gaps between macro rows
set rows_y [lsort -real [dict keys $row_of]]
set spines {}
for {set row 0} {$row < 2} {incr row} {
  lappend spines [list [expr {([lindex $rows_y $row] + 84.0) * $dbu}] [expr {[lindex $rows_y [expr {$row + 1}]] * $dbu}]]
}
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side layer position
  incr placed
  if {[regexp {^(lookup|replay|fill|probe|evict)} $name -> interface]} {
    set wanted [expr {$interface in {lookup replay} ? "left" : "right"}]
    set in_spine 0
    foreach spine $spines {
      lassign $spine low high
      if {$position >= $low && $position <= $high} {
        set in_spine 1
      }
    }
    if {$side ne $wanted || $layer ni {M4 M6} || !$in_spine} {
      lappend misplaced "$name ($side $layer)"
    }
  } elseif {$side ne "bottom"} {
    lappend misplaced "$name ($side $layer)"
  }
}
check [expr {[llength $misplaced] == 0}] \
  "$placed signal pins on their edges (west and east at spine mouths on M4 or M6, the rest south) [join [lrange $misplaced 0 9] {, }]"

# scan chains, traced through buffers from scan_in to scan_out
proc chain_length {block port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next "NULL"
    set pending [list $net]
    while {[llength $pending] && $next eq "NULL"} {
      set pending [lassign $pending current]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$port\]"} {
          return [list $length $last]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          set next [[$inst findITerm QN] getNet]
          set last [$inst getName]
          incr length
          break
        }
        # repair may put a CKINVDC inverter on a flop's QN ahead of the next SI
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    set net $next
    if {$length > 100000} {
      break
    }
  }
  return [list -1 $last]
}

set clk_lengths {}
set chained 0
for {set port 0} {$port < 12} {incr port} {
  lassign [chain_length $block $port] length last
  incr chained [expr {max($length, 0)}]
  set good [expr {$length > 0 && ![string match *first_stage* $last]}]
  check $good "chain $port from scan_in\[$port\] to scan_out\[$port\]: $length flops, last [string map {\\ ""} $last]"
  if {$port < 11} {
    lappend clk_lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
check [expr {$spread <= 4}] "clk chains balanced within $spread flops"
# Every register is a scan flop on a chain, but the reset synchronizer flops,
# which have no scan twin, and spare flops that drive nothing. Clock gates
# are not registers.
set loose 0
set registers 0
set synchronizers 0
set spare_flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[string match DFFASRHQN* $master_name]} {
    incr synchronizers
    continue
  }
  set output [$inst getFirstOutput]
  if {[string match spare_* [$inst getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
    incr spare_flops
    continue
  }
  incr registers
  if {![string match SDFH* $master_name]} {
    lappend unscanned "[string map {\\ ""} [$inst getName]] ($master_name)"
    continue
  }
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr loose
    }
  }
}
check [expr {[llength $unscanned] == 0}] "[llength $unscanned] registers without a scan flop [join [lrange $unscanned 0 9] {, }]"
check [expr {$loose == 0}] "$loose open SI or SE pins"
check [expr {$synchronizers == 4}] "$synchronizers reset synchronizer flops off the chains, 4 expected"
check [expr {$chained == $registers}] "$chained of $registers registers on the chains, $spare_flops unused spare flops off them"

# routing layers in the flow settings
set config [open $::env(SRU_CONFIG)]
set text [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> low_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> high_layer
check [expr {[info exists low_layer] && $low_layer in {M1 M2}
             && [info exists high_layer] && $high_layer eq "M7"}] \
  "signal routing layers [expr {[info exists low_layer] ? $low_layer : {?}}] to [expr {[info exists high_layer] ? $high_layer : {?}}], M1 to M7 allowed"
set def [open $::env(SRU_DEF)]
set text [read $def]
close $def
set nets_section ""
regexp {\nNETS [^\n]*\n(.*)\nEND NETS} $text -> nets_section
set high_wires [regexp -all {(ROUTED|NEW) M[89] } $nets_section]
check [expr {$high_wires == 0}] "$high_wires signal shapes on M8 or M9"

puts "$failures failed"
exit [expr {$failures > 0}]
