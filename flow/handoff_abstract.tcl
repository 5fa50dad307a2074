# LEF abstract of the routed sncp: signal pins, both supplies and the obstructions

read_db $::env(HANDOFF_LAYOUT)

# Every layer that the block uses is blocked over the whole outline, so the top routes
# over it only above M7.
set output $::env(HANDOFF_OUTPUT)
write_abstract_lef -bloat_occupied_layers $output.new

set channel [open $output.new]
set abstract [read $channel]
close $channel
set channel [open $output w]
puts $channel "# sncp abstract of the routed layout, [file tail $::env(HANDOFF_LAYOUT)]"
puts -nonewline $channel $abstract
close $channel
file delete $output.new
puts "handoff abstract: [file tail $output]"
