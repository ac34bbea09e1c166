# Chains were stitched by location before the tree existed, so neighbours on
# a chain often hang on different clock leaves, and every such step is a
# hold path with the full skew between the leaves. Each chain keeps its flops
# and its last flop, and is put in leaf order: the flops of a leaf follow one
# another. The chain starts at its latest leaf and goes on to the nearest
# leaf whose clock arrives no more than 12 ps later, so that a step between
# leaves seldom captures later than it launches.
set block [ord::get_db_block]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ ""} [$inst getName]] $inst
  }
}

set input [open $chain_path]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

set arrival {}
foreach leaf [leaf_means] {
  dict set arrival {*}$leaf
}
set step 12.0
set uphill 0

set output {}
set members {}
set moved 0
set length_before 0
set length_after 0
foreach line $lines {
  if {[string match "chain *" $line]} {
    set header $line
    set members {}
    continue
  }
  if {$line ne "end"} {
    lappend members [dict get $flops $line]
    continue
  }

  # leaf order, the last flop kept in place
  set last [lindex $members end]
  set groups {}
  foreach inst [lrange $members 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set open {}
  dict for {net insts} $groups {
    set late 0.0
    if {[dict exists $arrival $net]} {
      set late [dict get $arrival $net]
    }
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set open $net [list $late [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }

  # start at the latest leaf, then the nearest leaf that does not arrive
  # more than a step later
  set current [lindex [lsort -real -decreasing -index 1 [lmap {net facts} $open {list $net [lindex $facts 0]}]] 0 0]
  set ordered {}
  while {1} {
    lassign [dict get $open $current] late x y
    lappend ordered {*}[dict get $groups $current]
    dict unset open $current
    if {[dict size $open] == 0} {
      break
    }
    set best ""
    set best_distance 0
    set best_late 1
    dict for {net facts} $open {
      lassign $facts next_late next_x next_y
      set is_late [expr {$next_late > $late + $step}]
      set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$best eq "" || $is_late < $best_late || ($is_late == $best_late && $distance < $best_distance)} {
        set best $net
        set best_distance $distance
        set best_late $is_late
      }
    }
    if {$best_late} {
      incr uphill
    }
    set current $best
  }
  lappend ordered $last

  foreach chain_order [list $members $ordered] total {before after} {
    for {set index 1} {$index < [llength $chain_order]} {incr index} {
      lassign [[lindex $chain_order [expr {$index - 1}]] getLocation] x0 y0
      lassign [[lindex $chain_order $index] getLocation] x1 y1
      set length_$total [expr {[set length_$total] + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }

  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }

  lappend output $header
  foreach inst $ordered {
    lappend output [string map {\\ ""} [$inst getName]]
  }
  lappend output end
}

set chain_file [open $chain_path w]
puts $chain_file [join $output "\n"]
close $chain_file
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 946 [format "Scan chains in clock leaf order: %d scan inputs moved, %d steps to a later leaf, flop to flop length %.0f um, was %.0f um." \
  $moved $uphill [expr {$length_after / double($dbu)}] [expr {$length_before / double($dbu)}]]
