# ------------------------------------------------------------------------------
# orpharion_sga.common.toml    Macros, crossings and power window of orpharion_sga
# ------------------------------------------------------------------------------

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
          "hwdata[9]", "hwdata[8]", "hwdata[7]", "hwdata[6]", "hwdata[5]", "htrans[0]"]
reason = "no register uses these write data bits, and NONSEQ and SEQ are decoded alike"

# ==============================================================================
# Power
# ==============================================================================

[power]
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# The supply feed points follow the outline's straps: each configuration
# includes the bump map of its outline (orpharion_sga.bumps_ne.toml or
# orpharion_sga.bumps_nw.toml).
