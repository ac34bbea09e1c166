# port buffers
# Sign-off wants a buffer between every signal port and the logic. Repair
# may have put an inverter there, so such a port gets a buffer of its own,
# and each port net and its buffer are then kept from later repair, which
# would otherwise take a buffer out where that gains a few picoseconds.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $pins 0] getInst]
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
    lassign [[$port getBBox] xMin] x
    lassign [[$port getBBox] yMin] y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "port_buffer_net_$added"]
    foreach pin $pins {
      $pin disconnect
      $pin connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr added
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept
}
utl::info FLW 940 "Kept $kept port buffers, $added of them added here."

# setup repair ahead of legalization, so the tree is built on a placement
# that meets or nearly meets the clock
repair_timing_helper -setup -skip_last_gasp
