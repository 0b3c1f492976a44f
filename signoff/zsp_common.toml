# ------------------------------------------------------------------
# zsp_common.toml  Modes, macros, scan and crossings of the zoom
# spectrometer, included by zsp.toml
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zsp_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "the processor's four-phase request has no clock and passes two flops on clk_div4"

[[crossing]]
scheme = "reset"
from   = ["reg_req"]
to     = ["u_regport.request_high"]
modes  = ["func"]
reason = "a low of the request clears this flop at once and holds it until the next clk_div4 edge, so a low shorter than a period is seen; the flop feeds only two flops on clk_div4"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through one synchronizer on clk_in, whose output clears the flops of all three clocks of the one root"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_write", "reg_wdata"]
reason = "bundled with reg_req: held by the processor until reg_ack and sampled only once the synchronized request qualifies them"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "while the chains shift, the synchronized reset is held inactive after its last stage, so rst_n reaches only the synchronizer flops"
