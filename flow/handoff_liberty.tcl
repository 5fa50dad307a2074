# Liberty timing model of the routed sncp at one corner, functional mode

set corner [string toupper $::env(HANDOFF_CORNER)]
set output $::env(HANDOFF_OUTPUT)

# Constraints without port drivers
# The model would count a driver on the clock port into every arc, and one on a data
# input into that input's checks, where the chain's own driver stands. The stand-alone
# SDC is read without its set_driving_cell lines.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set undriven [file rootname $output]_undriven.sdc
set channel [open $undriven w]
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  puts $channel $line
}
close $channel

# Layout at this corner alone
# With a second corner loaded, the fast model took the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_LAYOUT)
read_spef $::env(HANDOFF_SPEF)
read_sdc $undriven
read_spef $::env(HANDOFF_SPEF)

if {[llength [get_clocks *]] == 0} { error "no clocks in $undriven" }
if {[llength [all_inputs]] == 0} { error "no ports in the layout" }
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name sncp_[string tolower $corner] -cell_name sncp $output.new

# Header
set channel [open $output.new]
set model [read $channel]
close $channel
set header [list \
  "/* sncp at $corner, functional mode: timing model of the routed layout, written with this" \
  "   corner's libraries alone, the parasitics in [file tail $::env(HANDOFF_SPEF)] ($::env(HANDOFF_SPEF_ORIGIN))" \
  "   and [file tail $::env(HANDOFF_SDC)] without its port drivers." \
  "   The bank and context SRAMs have typical views only, derated by 10 percent at every corner," \
  "   so the arcs and checks that pass through them are estimates. */"]
set channel [open $output w]
puts $channel [join $header \n]
puts -nonewline $channel $model
close $channel
file delete $output.new
puts "handoff liberty $corner: [file tail $output]"
