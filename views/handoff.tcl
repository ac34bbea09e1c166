# one corner a session, so the fast view never takes the slow delays
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# functional mode as sign-off times it, with scan_en held low
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name sru_$corner -cell_name sru $out/sru_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/sru.lef
}
