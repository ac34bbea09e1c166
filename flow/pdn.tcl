add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# M1 and M2 follow the rows. M5 and M6 carry the stock strap set, M7 joins
# them to the chip grid, and M8 and M9 are the chip grid's own straps, which
# the block carries over its outline and offers as pins.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid block -layer M8 -width 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -pitch 12.5 -offset 3.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so both connections get an explicit cut pitch.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macros
# The SRAM supply pins are M4 bars across the macro. M5 straps over each
# macro pick them up and meet the block grid's M6.
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
