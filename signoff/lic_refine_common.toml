# ----------------------------------------------------------------------------
# lic_refine_common.toml   Sign-off settings of the design and its ECO
# ----------------------------------------------------------------------------
patience = 3

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lic_refine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lic_refine_shift.sdc"]

# ---- Memories ---------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# ---- Scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---- Clock domain crossings -------------------------------------------------
# One APB access is in flight at a time. The request and acknowledge levels
# cross through lic_sync, and the address, data and response that they carry
# are held until the level has been seen on the other side.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "APB request and acknowledge levels of a four-phase handshake, each through a two-stage lic_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.apb_write", "u_apb_bridge.apb_addr", "u_apb_bridge.apb_wdata",
          "u_apb_bridge.apb_strobe", "u_apb_bridge.apb_privileged"]
reason = "held by the APB side from the request until the acknowledge returns, and loaded on the clk side when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "held by the core side from the acknowledge until the next request, and loaded on the pclk side when the synchronized acknowledge rises"

# Both resets assert asynchronously into lic_reset_sync and release through
# its two flip-flops in each domain. Shift mode only moves the chains, which
# never cross, and has no entries of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2",
          "u_core_reset_sync_apb.sync_stage1", "u_core_reset_sync_apb.sync_stage2"]
modes  = ["func"]
reason = "core reset, synchronized in the clk and the pclk domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.sync_stage1", "u_apb_reset_sync.sync_stage2",
          "u_apb_reset_sync_core.sync_stage1", "u_apb_reset_sync_core.sync_stage2"]
modes  = ["func"]
reason = "APB reset, synchronized in the pclk and the clk domain"

# Synthesis builds the scan bypass of u_core_reset_sync glitch-free, as a
# mux with its consensus term, because the core reset also holds the clock
# gates open. That term wires rst_n to the clk-domain reset net, but with
# scan_mode at 0 it cannot change it, and the equivalence proof holds
# scan_mode at 0.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "redundant consensus term of the glitch-free scan bypass mux in u_core_reset_sync, no effect while scan_mode is 0"

# ---- Port budgets outside the specification's table --------------------------
# The chains shift at 200 MHz from the SoC's test controller, whose budget is
# the result edge's 0.4 ns in both modes.
[[timing.port]]
name      = ["scan_in", "scan_out"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The interfaces keep their functional budgets while the chains shift.
[[timing.port]]
name      = ["ref_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["cur_*", "job_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# ---- Structure --------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cur_data[80]", "cur_data[81]", "cur_data[82]", "cur_data[83]", "cur_data[84]", "cur_data[85]",
          "cur_data[86]", "cur_data[87]", "cur_data[88]", "cur_data[89]", "cur_data[90]", "cur_data[91]",
          "cur_data[92]", "cur_data[93]", "cur_data[94]", "cur_data[95]", "cur_data[96]", "cur_data[97]",
          "cur_data[98]", "cur_data[99]", "cur_data[100]", "cur_data[101]", "cur_data[102]", "cur_data[103]",
          "cur_data[104]", "cur_data[105]", "cur_data[106]", "cur_data[107]", "cur_data[108]", "cur_data[109]",
          "cur_data[110]", "cur_data[111]", "cur_data[112]", "cur_data[113]", "cur_data[114]", "cur_data[115]",
          "cur_data[116]", "cur_data[117]", "cur_data[118]", "cur_data[119]", "cur_data[120]", "cur_data[121]",
          "cur_data[122]", "cur_data[123]", "cur_data[124]", "cur_data[125]", "cur_data[126]"]
reason = "reserved bits of the current-block beat, ignored by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
          "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
          "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
          "pstrb[2]", "pstrb[3]", "pprot[1]", "pprot[2]", "penable"]
reason = "no writable register field lies above bit 11; pprot[0] alone gates writes; an access starts on psel, so that a setup phase lost in the APB reset cannot hang the bus"

[[allow]]
what   = "constant_output"
names  = ["res_data[25]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "COST bit 25, which a SATD below 2^24 plus a rate term below 2^20 never sets, and the reserved bits 63 to 59, which the interface specification returns as zero"

[[allow]]
what   = "constant_output"
names  = ["prdata[12]", "prdata[13]", "prdata[14]", "prdata[15]", "prdata[16]", "prdata[17]", "prdata[18]",
          "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]", "prdata[24]", "prdata[25]",
          "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register field lies above bit 11, so the APB read data drives bits 31 to 12 low"

# ---- Coverage ---------------------------------------------------------------
[[coverage.exclude]]
module = "lic_cost"
text   = ["end else if (pending && output_free) begin", "if (final_cand && !output_free) begin"]
reason = "unreachable from reset: outside reset no final candidate reaches the cost unit while its best-candidate output is busy, so pending never rises; proved by k-induction on the whole top (make proof-cost-pending, tb/formal/cost_pending.sv)"

# ---- Idle testbench ---------------------------------------------------------
# The locked bench never meets a closed idle gate, so the descriptor stage's
# capture is reached only by the idle testbench.
[[extra_bench]]
top      = "lic_idle_tb"
files    = ["model/lic_model_pkg.sv", "tb/lic_tb_pkg.sv", "tb/lic_idle_tb.sv"]
plusargs = ["+test=latency", "+test=back_to_back", "+test=close_sweep", "+test=reopen_sweep", "+test=fills",
            "+test=apb", "+test=resets"]

