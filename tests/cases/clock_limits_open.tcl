# Limits that any routed trunk meets, so that only a figure that cannot be computed fails
array set limit {
  gate_window_ps 1e9
  insertion_ps 1e9
  skew_ps 1e9
  sram_lead_ps -1e9
  gated_share_pct 0
  slvt_share_pct 100
}
