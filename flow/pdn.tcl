# Power grid of sncp
#
# The grid is sized for 3% static drop per rail (21 mV of 0.7 V), with the chip's grid feeding
# the M7 straps from above. About 35 mW of SRAM (4 mW a bank, 1.5 mW a context SRAM) and some
# 30 mW of logic over the 79,000 um2 core give 1.2 uA/um2 at 0.7 V on average; the
# figures below take twice that, 2.4 uA/um2, for the densest regions.
#   M1 and M2 rails, 28 ohm/um together, fed every 10.8 um by M5: 0.66 uA/um x 28 x 10.8^2 / 8 = 0.3 mV
#   M5 straps of 0.12 um (3.9 ohm/um), 10.8 um apart, fed every 10.8 um by M6: 26 uA/um x 3.9 x 10.8^2 / 8 = 1.5 mV
#   M6 straps of 0.288 um (1.3 ohm/um), 10.8 um apart, fed every 21.6 um by M7: 26 uA/um x 1.3 x 21.6^2 / 8 = 2.0 mV
#   via stacks M2 to M6, some 50 ohm a crossing at 7 uA: 0.4 mV
# That is about 4 mV, or 0.6%. A bank draws 5.7 mA through its M4 pins into the six M5 straps
# of its own grid, 11 uA/um along each, which stays within the same figures.

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces the M6 to M7 cuts 34 nm apart, under the 45 nm that the deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid
# Every SRAM has its supply pins on M4 across its width. M5 straps of its own join them
# and meet the core's M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 ram_1r1w_128x64} \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
