# ============================================================================
# lane.common.toml  Settings of the lane partition that the release and the ECO share
# ============================================================================
# Modes, scan, port budgets and crossings. lane.toml and lane_eco1.toml
# include this file beside the locked limits.

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- port drivers, loads and budgets
# Budgets of the top-facing ports are derived in the constraints document:
# the top launches bc_* from a register 540 ps ahead of the lane's capture
# and takes up_*, stop_fail and tx_room into a register beside the lane.
[[timing.port]]
name   = ["rx_data*", "rx_valid", "rx_rst_n", "tx_rst_n", "core_rst_n", "scan_in*", "scan_en", "scan_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["tx_data*", "tx_valid", "tx_flush", "tx_fclk"]
load_ff = 10

[[timing.port]]
name     = ["bc_*", "lane_id*"]
modes    = ["func"]
input_ns = [0.04, 0.54]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["up_*", "stop_fail", "tx_room"]
modes     = ["func"]
output_ns = [0.0, 0.3]
load_ff   = 4

# Nothing samples a chain's last register in functional mode. scan_out is
# timed against the mean arrival of its own chain's clock with the budget of
# the other top-facing outputs, so that the port keeps a bounded path.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.3]
load_ff   = 4

[[timing.port]]
name      = ["phy_dly*", "phy_vref*"]
modes     = ["func"]
output_ns = [0.0, 0.3]
load_ff   = 10

[[timing.port]]
name   = ["clk_core", "clk_wd", "rx_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name     = ["bc_*", "lane_id*", "core_rst_n", "rx_rst_n", "tx_rst_n", "rx_data*", "rx_valid", "scan_in*"]
modes    = ["shift"]
input_ns = [0.5, 2.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["up_*", "stop_fail", "tx_room", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]
load_ff   = 4

[[timing.port]]
name      = ["tx_data*", "tx_valid", "tx_flush", "tx_fclk", "phy_dly*", "phy_vref*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]
load_ff   = 10

# ---------------------------------------------------------------- crossings
# clk_core, rx_clk and clk_wd are asynchronous to each other, and the three
# reset inputs to all of them.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.meta"]
reason = "core_rst_n enters the two-stage reset synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset_sync.meta", "u_core_rx_reset_sync.meta"]
reason = "rx_rst_n enters a reset synchronizer in rx_clk and one in clk_core, which gives the core its own view of an RX reset"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
to     = ["u_wd_reset_sync.meta", "u_core_tx_reset_sync.meta"]
reason = "tx_rst_n enters a reset synchronizer in clk_wd and one in clk_core, which gives the core its own view of a TX reset"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset", "u_wd_reset_sync.reset"]
reason = "a synchronized reset holds the FIFO acknowledge and hold flags low, and reaches the other domain only through its synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.write_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per step, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.u_hold.request", "u_tx_fifo.u_hold.request", "u_tx_fifo.u_hold_sync.sync"]
reason = "FIFO reset request and its acknowledge, one flop each into a two-stage synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_rx_fifo.u_hold_sync.sync"]
gated_by = ["u_rx_fifo.joint_reset"]
reason   = "the RX acknowledge; joint_reset holds it low through a joint power-up reset and falls while the writer's request is high and steady, so the two never change in one cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_entry[*].stored"]
reason = "RX FIFO words are read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_entry[*].stored"]
reason = "TX FIFO words are read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "other"
from   = ["u_rx_fifo.joint_reset"]
to     = ["u_rx_fifo.u_ack_sync.meta"]
reason = "joint_reset gates the RX acknowledge into its synchronizer; it falls once after a joint power-up reset, while the request is high and steady, and rises only with the core reset"
