# Asynchronous resets of both modes (ps)

# Each reset asserts at any time and is released through the two-flop synchronizer of its root,
# so the path from the pin is only kept short, with no hold check against a clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
