# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell regions
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
# M8 and M9 carry no signals, and at 12.5 um their straps left 2.4% to 3.1% of drop over the tiles (run top-4)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 6.25 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 cuts of the default arrays break the spacing rules of the deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 supply pins meet the M6 straps that cross them
# Each tile draws about 22 mA through M5 pins 0.12 um wide, so with the core's M6 pairs 10.8 um apart the pins
# themselves carried 11.2 of the 16.3 mV of drop at the worst tile (run top-11). The tile grid puts a pair of
# its own between the core's pairs and joins it to the core's M7 straps.
define_pdn_grid -name tiles -macro -cells rast_lane -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} \
  -grid_over_boundary
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 8.7
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# srams: M4 rails under M5 and M6 straps of their own
# The core's M5 straps, 5.4 um apart, crossed each sram of the outer bank once per rail, and the drop there reached
# 7.84% on VSS in run top-4. The sram grid adds straps at a fifth of that pitch, stacked down to every rail.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
# The core's M7 straps stand 10.8 um apart, so the 7.7 um of an sram column and its halo can lie between two of
# them: in run top-10 the M6 straps over bank 1 met no M7 strap, and its VDD pins were left off the grid
# (PSM-0069 in the final report). The sram grid carries M7 straps of its own, which meet the M8 straps above.
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.078

