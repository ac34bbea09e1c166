# openroad -exit power_sources.tcl, with SRU_DEF, SRU_SOURCES and
# PLATFORM_DIR in the environment

# Each rail is fed from bumps on a 50 um square pitch, VSS offset from VDD
# by half a pitch in both directions, each bump on a 16 um pad over the M9
# straps. A pad feeds every strap of its net that it covers, so the sources
# are points along those straps under the pad.
set pitch 50.0
set pad 16.0
set points_along {-6.0 -2.0 2.0 6.0}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(SRU_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# M9 straps by net, as x ranges
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
}

# bump grid centred on the block
set offset_x [expr {fmod($width - $pad, $pitch) / 2 + $pad / 2}]
set offset_y [expr {fmod($height - $pad, $pitch) / 2 + $pad / 2}]
set shift(VDD) 0.0
set shift(VSS) [expr {$pitch / 2}]

set out [open $::env(SRU_SOURCES) w]
puts $out "# bump sources for the \[power\] table, written by flow/power_sources.tcl"
puts $out "# from [file tail $::env(SRU_DEF)]: $pitch um bump pitch a rail, $pad um pads on M9"
foreach net_name {VDD VSS} {
  set points {}
  set bumps 0
  for {set x [expr {$offset_x + $shift($net_name)}]} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$offset_y + $shift($net_name)}]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      set covered 0
      foreach strap $straps($net_name) {
        lassign $strap low high
        set centre [expr {($low + $high) / 2}]
        if {$centre < $x - $pad / 2 || $centre > $x + $pad / 2} {
          continue
        }
        incr covered
        foreach along $points_along {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $along}]]
        }
      }
      if {$covered} {
        incr bumps
      }
    }
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "$net_name: $bumps bumps, [llength $points] source points"
}
close $out
