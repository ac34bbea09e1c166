# openroad -exit placement_image.tcl, with QT_QPA_PLATFORM=offscreen and
# SRU_DEF, SRU_IMAGE and PLATFORM_DIR in the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(SRU_DEF)

# cells, macros, blockages and pins, without the grid, fill and taps
set view {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.35 $::env(SRU_IMAGE)
}
gui::show $view false
