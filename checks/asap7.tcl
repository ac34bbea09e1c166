set platform $::env(FLOW_HOME)/platforms/asap7

# cell libraries of one corner, the oldest release where two exist, as the
# flow takes them
# The SRAM view exists for the typical corner only. It gives no delay up to
# the macro clock pin, so it serves both corners here.
proc read_corner_libraries {corner} {
  set libraries {}
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {LVT RVT SLVT} {
      set found [lsort [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $found]} {
        lappend libraries [lindex $found 0]
      }
    }
  }
  if {[llength $libraries] != 15} {
    fail "expected 15 cell libraries for $corner, found [llength $libraries]"
  }
  lappend libraries $::platform/lib/NLDM/fakeram_256x128.lib
  foreach library $libraries {
    read_liberty $library
  }
}

# a DEF with the kit's technology, cells and SRAM
proc read_layout {design} {
  if {[string match *.odb $design]} {
    read_db $design
    return
  }
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef [glob $::platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  }
  read_lef $::platform/lef/fakeram_256x128.lef
  read_def $design
}
