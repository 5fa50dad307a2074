# A gate window of 0 ps, which no routed trunk meets
set limit(gate_window_ps) 0
