# ------------------------------------------------------------------------------
# orpharion_sga.toml    Sign-off configuration of orpharion_sga
# ------------------------------------------------------------------------------

include = "signoff/orpharion_sga.limits.toml"
design  = "design.json"

# ==============================================================================
# Files
# ==============================================================================

[files]
synth = "build/synth/orpharion_sga.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/orfs/results/asap7/orpharion_sga/base/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/orpharion_sga_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orpharion_sga_shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# ==============================================================================
# Clock crossings
# ==============================================================================

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.u_cfg_send.request_q*", "u_regs.u_cfg_receive.acknowledge_q*",
            "u_regs.u_cfg_receive.cfg_valid*", "u_regs.u_status_send.request_q*",
            "u_regs.u_status_receive.acknowledge_q*"]
gated_by = ["u_rst_core.logic_n*", "u_rst_fab.logic_n*"]
reason   = "four-phase request and acknowledge of the configuration and status handshakes, and the CONFIGURED level, each through sga_sync with its own domain's synchronous reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_cfg_send.sent_enable*", "u_regs.u_cfg_send.sent_pairs_m1*",
          "u_regs.u_cfg_send.sent_lines_m1*", "u_regs.u_status_send.held_*"]
reason = "configuration and status words held stable while the request is high; the receiving registers sit behind a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, synchronized for assertion and release by u_rst_core and u_rst_fab"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive the resets directly from the tester"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["hwdata[31]", "hwdata[30]", "hwdata[29]", "hwdata[28]", "hwdata[27]", "hwdata[26]",
          "hwdata[15]", "hwdata[14]", "hwdata[13]", "hwdata[12]", "hwdata[11]", "hwdata[10]",
          "hwdata[9]", "hwdata[8]", "hwdata[7]", "hwdata[6]", "hwdata[5]", "hwdata[4]", "htrans[0]"]
reason = "no register uses these write data bits, and NONSEQ and SEQ are decoded alike"

[[allow]]
what   = "constant_output"
names  = ["hrdata[31]", "hrdata[29]", "hrdata[27]", "hrdata[26]"]
reason = "no register has a field in these bits, which read 0"

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
