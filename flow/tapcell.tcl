tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# channel taps
# The tap step may leave row pieces under 14 um beside a macro without a
# tap, and every row of the 8 um bank channels is such a piece. Any piece
# that still has a site farther than 25 um from a tap gets taps here.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr {25 * [$block getDbUnitsPerMicron]}]

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && [$inst getMaster] ne $tap_master} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y [expr {$x + $tap_width / 2}]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  set centres {}
  if {[dict exists $taps_by_row $y]} {
    foreach centre [dict get $taps_by_row $y] {
      if {$centre >= $low && $centre <= $high} {
        lappend centres $centre
      }
    }
  }

  # sites left uncovered, as stretches between taps
  set edges [concat [list [expr {$low - $reach}]] [lsort -integer $centres] [list [expr {$high + $reach}]]]
  set site [[$row getSite] getWidth]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges [expr {$index - 1}]]
    set right [lindex $edges $index]
    if {$right - $left <= 2 * $reach} {
      continue
    }
    set gap_low [expr {max($low, $left + $reach)}]
    set gap_high [expr {min($high, $right - $reach)}]
    set count [expr {int(ceil(double($gap_high - $gap_low) / (2 * $reach)))}]
    if {$count < 1} {
      set count 1
    }
    for {set tap 0} {$tap < $count} {incr tap} {
      set centre [expr {$gap_low + ($gap_high - $gap_low) * (2 * $tap + 1) / (2 * $count)}]
      set x [expr {$low + (($centre - $tap_width / 2 - $low) / $site) * $site}]
      set x [expr {max($low, min($x, $high - $tap_width))}]
      set x [expr {$low + (($x - $low) / $site) * $site}]
      if {$x + $tap_width > $high} {
        continue
      }
      set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr added
    }
  }
}
utl::info FLW 910 "Inserted $added taps in rows that the tap step skipped."
