# ----------------------------------------------------------------------------
# bindweed_iqs_block.toml : macros, scan and crossings of the block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["link_rst_n", "dfe_rst_n", "presetn"]
modes  = ["func_hs", "func_ls"]
reason = "each reset pin clears only its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["link_rst_n", "dfe_rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode holds every reset synchronizer output released, so the pins reach no register in shift"

[[crossing]]
scheme = "reset"
from   = ["u_clocks.u_dfe_reset.stage2", "u_clocks.u_link_reset.stage2", "u_clocks.u_apb_reset.stage2"]
reason = "a domain's synchronized reset state enters the other domains only through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*.write_count_gray", "u_fifo*.read_pointer_gray"]
reason = "FIFO Gray counts: closed packets from the write side, words from the read side, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dfe_bridge.request", "u_dfe_bridge.acknowledge", "u_dfe_bridge.armed", "u_dfe_bridge.configured", "u_dfe_bridge.status_held",
          "u_link_bridge.request", "u_link_bridge.acknowledge", "u_link_bridge.armed", "u_link_bridge.configured", "u_link_bridge.status_held"]
reason = "register bridge four-phase request and acknowledge levels, and static status"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.low_gear", "u_clocks.u_gear.handover", "u_clocks.u_gear.ls_enable"]
reason = "gear select into the high-gear clock, and the gear-mux handover interlock between the two gear clocks"

[[crossing]]
scheme = "qualified"
from   = ["u_dfe_bridge.held_*", "u_dfe_bridge.read_data", "u_link_bridge.held_*", "u_link_bridge.read_data"]
reason = "bridge command, configuration snapshot and read data, held stable while the synchronized request or acknowledge is high"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word aligned, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 15"

[[allow]]
what   = "unread_input"
names  = ["phy_rx_symbol[8]", "phy_rx_symbol[9]", "phy_rx_symbol[10]", "phy_rx_symbol[11]"]
reason = "receive symbol bits 11:8 carry nothing in any symbol"
