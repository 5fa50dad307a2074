# Wire values for estimates of sncp's clock nets
# The platform prices clock wire at 51 ohm/um, which fits none of its layers. The leaf trees
# are routed on M5 and below, so clock estimates take M5's values (19 ohm/um).
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
