{
  "top": "sncp",
  "files": ["rtl/sncp_pkg.sv", "rtl/sncp.sv", "rtl/sncp_arbiter.sv", "rtl/sncp_bank_ctrl.sv", "rtl/sncp_bank_ram.sv", "rtl/sncp_cfg_port.sv", "rtl/sncp_clk_gate.sv", "rtl/sncp_clk_mux.sv", "rtl/sncp_clocks.sv", "rtl/sncp_comparator.sv", "rtl/sncp_ctx_pipe.sv", "rtl/sncp_ctx_ram.sv", "rtl/sncp_divider.sv", "rtl/sncp_ingress.sv", "rtl/sncp_regfile.sv", "rtl/sncp_reset_sync.sv", "rtl/sncp_selector.sv", "rtl/sncp_sync.sv"],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sncp_tb",
    "files": ["tb/sncp_ref.sv", "tb/sncp_cases.sv", "tb/sncp_narrow.sv", "tb/sncp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=switch,timers", "+test=delay,long,lead_flip", "+test=align,first,forced,seed,outage_guard", "+test=calendar,epoch,long_pair,window", "+test=reset,gap,stall,load,load_written,cfg_clock_stop", "+test=regs,cfg_core_reset,idle_empty", "+test=split,bpow,reader_catch,seed_guard,slot_clear,pair_49_late,start_window", "+test=phase,switch_edge,frames_lost", "+test=join,cfg_while_visited,realign_two_slots", "+test=dropout,count_guard,lag_latest,silent_pending,stop_request", "+test=far,reach,twins,far_trust"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sncp_ref.sv",
  "macros": ["fakeram7_256x256", "ram_1r1w_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/sncp_func.sdc", "constraints/sncp_shift.sdc"]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
