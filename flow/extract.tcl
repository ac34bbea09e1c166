# routed parasitics from the DEF, with the rules and via resistances that
# sign-off extracts with
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

# via resistances from the platform's RC script, which gives them in kilohms
set script [open $platform/setRC.tcl]
foreach line [split [read $script] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
}
close $script

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
