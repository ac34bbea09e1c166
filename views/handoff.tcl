# one mode and corner a session, so the fast view never takes the slow delays
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {func shift}} {
  puts "handoff: mode '$mode' is neither func nor shift"
  exit 1
}

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# the mode as sign-off times it, with scan_en held low in func and high in shift
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name sru_${mode}_$corner -cell_name sru $out/sru_${mode}_$corner.lib

# abstract with every layer obstructed, and the block's own metal on M8 and
# M9, from which views/abstract_grid.py opens those two layers
if {$mode == "func" && $corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract_full.lef

  # special wiring with its vias, and the supply pins
  set block [ord::get_db_block]
  set shapes [open $out/grid_shapes.txt w]
  puts $shapes "units [$block getDbUnitsPerMicron]"
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M8 M9}} {
            puts $shapes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]"
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via == "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer != "NULL" && [$layer getName] in {M8 M9}} {
            puts $shapes "[$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}]\
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] [$net getName]"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          puts $shapes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
        }
      }
    }
  }
  close $shapes
}
