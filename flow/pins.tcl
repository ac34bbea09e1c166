# every pin from the committed pin order, fixed
# The load-store unit and the L2 route to these pins, so the pin placer is
# given none of them. Positions are pin centres along the edge in um.
set pin_file [file join [file dirname [info script]] .. views $::env(DESIGN_NICKNAME).pins]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set placed 0
set input [open $pin_file]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name edge layer position width depth
  switch $edge {
    west {set location [list [expr {$depth / 2}] $position]; set size [list $depth $width]}
    east {set location [list [expr {$die_width - $depth / 2}] $position]; set size [list $depth $width]}
    south {set location [list $position [expr {$depth / 2}]]; set size [list $width $depth]}
    north {set location [list $position [expr {$die_height - $depth / 2}]]; set size [list $width $depth]}
    default {utl::error FLW 950 "pin $name has no edge '$edge'"}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  incr placed
}
close $input

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 951 "[llength $unplaced] pins are not in the pin order, first [lindex $unplaced 0]"
}
utl::info FLW 952 "$placed pins placed from the pin order."
