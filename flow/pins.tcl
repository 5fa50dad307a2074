# Pins of sncp by edge
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc names {patterns} { lmap port [get_ports $patterns] { get_name $port } }

set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]

# Bank band
set band_y0 $die_h
set band_y1 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  set band_y0 [expr {min($band_y0, [um [$box yMin]])}]
  set band_y1 [expr {max($band_y1, [um [$box yMax]])}]
}
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set band_h [expr {$band_y1 - $band_y0}]

# West edge
# The bank band reaches the west edge, so the streams come in on the west ends of the north
# and south bands, on M4 and M6.
set corner 2.0
set_io_pin_constraint -pin_names [names {w_* dst_*}] \
  -region [format "left:%.3f-%.3f" [expr {$band_y1 + $corner}] [expr {$die_h - $corner}]]
set_io_pin_constraint -pin_names [names {p_*}] \
  -region [format "left:%.3f-%.3f" $corner [expr {$band_y0 - $corner}]]

# East edge
# Requests and responses are centred on the bank band, where the read return runs.
set_io_pin_constraint -pin_names [names {eg_*}] \
  -region [format "right:%.3f-%.3f" [expr {$band_mid - $band_h / 4}] [expr {$band_mid + $band_h / 4}]]

# South edge
# The register port sits in the middle of the south band.
set south [names {cfg_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.3f-%.3f" [expr {0.35 * $die_w}] [expr {0.65 * $die_w}]]

# North edge
# The clock pins stand at the middle of the north edge, beside the root mux.
set clock_x [expr {$die_w / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_h] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$clock_x + 2.0}] $die_h] -force_to_die_boundary
set_io_pin_constraint -pin_names [names {rst_core_n test_mode scan_en scan_in* scan_out*}] \
  -region [format "top:%.3f-%.3f" [expr {$clock_x - 30.0}] [expr {$clock_x + 30.0}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance $corner
