# spare cell clusters for metal-only changes
# Clusters are spread along the logic areas that the macros leave, about
# 40 um apart: the west and east strips, both spines and the open slot.
# Inputs are tied low and outputs left open. The flops hang on clk like any
# other register, since the tree builder stops on a flop that cannot be
# touched, and are held after it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_mix {
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  INVx2_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  SDFHx1_ASAP7_75t_R 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set ties_per_cluster 4
set pitch [expr {40 * $dbu}]
set halo [expr {2 * $dbu}]

# logic areas between the macro rows and columns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set macro_west [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
set macro_east [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]
set bands [lsort -unique -integer -index 0 [lmap box $macros {list [$box yMin] [$box yMax]}]]

set areas {}
lappend areas [list [$core xMin] [$core yMin] [expr {$macro_west - $halo}] [$core yMax]]
lappend areas [list [expr {$macro_east + $halo}] [$core yMin] [$core xMax] [$core yMax]]
for {set index 1} {$index < [llength $bands]} {incr index} {
  set low [expr {[lindex $bands [expr {$index - 1}] 1] + $halo}]
  set high [expr {[lindex $bands $index 0] - $halo}]
  lappend areas [list $macro_west $low $macro_east $high]
}
foreach band $bands {
  set spans [lsort -integer -index 0 [lmap box $macros {
    if {[$box yMin] != [lindex $band 0]} continue
    list [$box xMin] [$box xMax]
  }]]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set left [expr {[lindex $spans [expr {$index - 1}] 1] + $halo}]
    set right [expr {[lindex $spans $index 0] - $halo}]
    if {$right - $left > 20 * $dbu} {
      lappend areas [list $left [lindex $band 0] $right [lindex $band 1]]
    }
  }
}

# points along the long side of each area
set points {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set wide [expr {$x1 - $x0 > $y1 - $y0}]
  set length [expr {$wide ? $x1 - $x0 : $y1 - $y0}]
  set count [expr {max(1, round(double($length) / $pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {round(($index + 0.5) * $length / $count)}]
    if {$wide} {
      lappend points [list [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}]]
    } else {
      lappend points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}]]
    }
  }
}

set cluster 0
set cells 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $cluster]

  set held {}
  set tie_nets {}
  for {set index 0} {$index < $ties_per_cluster} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$index"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_tie_${index}_net"]
    [$tie findITerm L] connect $net
    lappend held $tie
    lappend tie_nets $net
    incr cells
  }

  set input_index 0
  dict for {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 960 "no spare master $master_name"
    }
    regsub {_ASAP7.*} $master_name "" short
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_[string tolower $short]_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect [[$block findBTerm clk] getNet]
            continue
          }
          $iterm connect [lindex $tie_nets [expr {$input_index % $ties_per_cluster}]]
          incr input_index
        }
      }
      if {![string match SDFH* $master_name]} {
        lappend held $inst
      }
      incr cells
    }
  }

  # held from removal and resizing, flops aside until the tree is built
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  incr cluster
}
utl::info FLW 961 "Spare cells: $cells in $cluster clusters."
