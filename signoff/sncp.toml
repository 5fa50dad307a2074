include = "signoff/sncp.limits.toml"
design = "design.json"

# The timing audit of the exceptions takes about 100 minutes on this layout on a quiet
# machine, past the 60 minutes that a patience of 3 allows; under the load of other runs
# it has come close to 120, so patience is 8 (160 minutes).
patience = 8

[files]
synth = "build/flow/synth/sncp.v"
def = "build/flow/orfs/results/asap7/sncp/eco/6_final.def"
gds = "build/flow/orfs/results/asap7/sncp/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sncp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sncp_shift.sdc"]

# In shift the tester holds the functional ports, which keep the scan ports' budget.
[[timing.port]]
name = ["w_*", "p_*", "dst_*", "eg_req_*", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["eg_rsp_*", "cfg_ack", "cfg_err", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Memories
[[macro]]
name = "fakeram7_256x256"

# The context SRAM has its own abstract and no layout.
[[macro]]
name = "ram_1r1w_128x64"
lef = "macros/ram_1r1w_128x64/ram_1r1w_128x64.lef"
lib = { typical = "macros/ram_1r1w_128x64/ram_1r1w_128x64_tt.lib" }
model = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# No register has fields above bit 23, so writes leave the top byte unread.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map has no field above bit 23, so bits 31 to 24 of a write are ignored"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xreq_q*", "u_regs.xack_q*", "core_ready_q*"]
reason = "request, acknowledge and core_ready levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xwe_q*", "u_cfg_port.xaddr_q*", "u_cfg_port.xwdata_q*", "u_regs.xerr_q*", "u_regs.xrdata_q*"]
reason = "request and answer words, held while the synchronized request or acknowledge stands. The answer words have no reset, so a core reset leaves them as they are while xack stands"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, asserted at any time and released through u_clocks.u_rst_sync_core and u_rst_sync_cfg"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the same reset synchronizers, clocked by scan_clk in shift"

# Gate enables against their regions' work. The probes are bound into the kit's clock gate
# cells, because no port shows an enable and the design's own bench may not reach inside
# the design, so this check stands as a bench of its own.
[[extra_bench]]
top = "sncp_gate_tb"
files = ["tb/sncp_ref.sv", "tb/sncp_cases.sv", "tb/sncp_narrow.sv", "tb/sncp_tb.sv", "tests/gates/sncp_gate_tb.sv"]
plusargs = ["+test=gates_idle,gates_one"]

# Coverage exclusions
[[coverage.exclude]]
module = "sncp_cfg_port"
text = ["default: begin"]
reason = "The handshake state register never holds either of its two unused codes."

[[coverage.exclude]]
module = "sncp_comparator"
text = ["default: begin"]
reason = "The slice sequencer never holds one of its twelve unused state codes. The same text matches the empty default of the datapath case and the default of the pair-kind case, which are reached and are left out with it."

[[coverage.exclude]]
module = "sncp_arbiter"
text = ["sum_mismatch[8] ? 8'hFF"]
reason = "Saturating the 8-bit slot phase mismatch count takes 256 separate findings, each after a copy has lost multiframe and realigned, several hundred cycles apart even for an 80-slot ODU with 16-word frames. That would add several seconds to every pass of the bench. The switch and hit counts beside it use the same saturating adder and are run into saturation."

[[coverage.exclude]]
module = "sncp_arbiter"
text = ["s1_bpow >= 4'd8"]
reason = "The register file refuses a boundary power above 6, so the arbiter never reads 8 or more."
