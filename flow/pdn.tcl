# Power grid of sncp
#
# The grid is sized for 3% static drop per rail (21 mV of 0.7 V), with the chip's grid feeding
# the M7 straps from above. About 35 mW of SRAM (4 mW a bank, 1.5 mW a context SRAM) and some
# 30 mW of logic over the 79,000 um2 core give 1.2 uA/um2 at 0.7 V on average. A hand estimate
# of the straps and rails gave 0.6%, but the flow's drop analysis of the routed block found
# 5.2% with M5 straps 10.8 um apart, worst in the strip east of the banks. With M5 straps
# 5.4 um apart it found 2.5%.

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
