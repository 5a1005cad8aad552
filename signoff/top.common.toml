# ============================================================================
# top.common.toml  Settings of the top level that the release and the ECO share
# ============================================================================
# Modes, the SRAM models, scan, port budgets, crossings, power and supply
# feed points; the lane's views, which differ, are in each configuration. top.toml and top_eco1.toml
# include this file beside the locked limits.

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

# ---------------------------------------------------------------- macros
# The platform's fakeram models OR a write into the old word, so the bench
# and the gate-level runs use behavioural models of the same pins.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- constant outputs
[[allow]]
what   = "constant_output"
names  = ["ca_data[24]", "ca_data[25]", "ca_data[26]", "ca_data[27]", "ca_data[28]", "ca_data[29]", "ca_data[30]", "ca_data[31]", "ca_data[32]", "ca_data[33]", "ca_data[34]", "ca_data[35]", "ca_data[38]", "ca_data[39]"]
reason = "the CA word carries the command in ca_data[37:36] and the address in ca_data[23:0]; its other bits are 0 by the interface"

# ---------------------------------------------------------------- crossings
# A reset input reaches a lane's pin, which is no flip-flop, and enters the
# lane's own synchronizers there, which the lane's sign-off checks. Those
# entries come first, since the first matching entry takes a crossing.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_lane*.core_rst_n"]
reason = "core_rst_n reaches each lane's core reset synchronizer through the port buffer and the top's wire only; the lane's own sign-off checks the synchronizer"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
to     = ["u_lane*.rx_rst_n"]
reason = "rx_rst_n[N] reaches lane N's RX reset synchronizers through its port buffer only; the lane's own sign-off checks them"

[[crossing]]
scheme = "other"
from   = ["tx_rst_n"]
to     = ["u_lane*.tx_rst_n"]
reason = "tx_rst_n[N] reaches lane N's TX reset synchronizers through its port buffer only; the lane's own sign-off checks them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_sync.meta"]
reason = "core_rst_n enters the top's clk_core reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_lane*.scan_out"]
to     = ["scan_out"]
reason = "a lane's chains that end in its rx_clk and clk_wd registers shift only in shift mode, under scan_clk; in functional mode scan_out is not read"

# ---------------------------------------------------------------- port drivers, loads and budgets
[[timing.port]]
name   = ["rx_data_*", "rx_valid*", "rx_rst_n*", "tx_rst_n*", "core_rst_n", "tl_in_valid", "tl_in_data*", "tl_out_ready", "ca_ready", "scan_in*", "scan_en", "scan_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = ["clk_core", "clk_wd*", "rx_clk*", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = ["tx_data_*", "tx_valid*", "tx_flush*", "tx_fclk*", "phy_dly_*", "phy_vref_*"]
load_ff = 10

[[timing.port]]
name    = ["tl_in_ready", "tl_out_valid", "tl_out_data*", "ca_valid", "ca_chan*", "ca_data*", "scan_out*"]
load_ff = 4

[[timing.port]]
name      = ["phy_dly_*", "phy_vref_*"]
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.33]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name     = ["rx_data_*", "rx_valid*", "tl_in_valid", "tl_in_data*", "tl_out_ready", "ca_ready", "scan_in*", "core_rst_n", "rx_rst_n*", "tx_rst_n*"]
modes    = ["shift"]
input_ns = [0.5, 2.0]

[[timing.port]]
name      = ["tx_data_*", "tx_valid*", "tx_flush*", "tx_fclk*", "phy_dly_*", "phy_vref_*", "tl_in_ready", "tl_out_valid", "tl_out_data*", "ca_valid", "ca_chan*", "ca_data*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------- power
# The workload's steady traffic gives the activity.
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# ---------------------------------------------------------------- supply feed points
# Bumps on a 40 um grid per rail, offset by 20 um between VDD and VSS, as
# the floorplan document derives: VDD at x = 10 + 40i, y = 5 + 40j for
# i = 0 to 28, and VSS at x = 30 + 40i, y = 25 + 40j um for i = 0 to 27,
# with j = 0 to 5, over the die of 1,150 by 230 um.
sources.VDD = [["M9", 10.0, 5.0], ["M9", 10.0, 45.0], ["M9", 10.0, 85.0], ["M9", 10.0, 125.0], ["M9", 10.0, 165.0], ["M9", 10.0, 205.0], ["M9", 50.0, 5.0], ["M9", 50.0, 45.0], ["M9", 50.0, 85.0], ["M9", 50.0, 125.0], ["M9", 50.0, 165.0], ["M9", 50.0, 205.0], ["M9", 90.0, 5.0], ["M9", 90.0, 45.0], ["M9", 90.0, 85.0], ["M9", 90.0, 125.0], ["M9", 90.0, 165.0], ["M9", 90.0, 205.0], ["M9", 130.0, 5.0], ["M9", 130.0, 45.0], ["M9", 130.0, 85.0], ["M9", 130.0, 125.0], ["M9", 130.0, 165.0], ["M9", 130.0, 205.0], ["M9", 170.0, 5.0], ["M9", 170.0, 45.0], ["M9", 170.0, 85.0], ["M9", 170.0, 125.0], ["M9", 170.0, 165.0], ["M9", 170.0, 205.0], ["M9", 210.0, 5.0], ["M9", 210.0, 45.0], ["M9", 210.0, 85.0], ["M9", 210.0, 125.0], ["M9", 210.0, 165.0], ["M9", 210.0, 205.0], ["M9", 250.0, 5.0], ["M9", 250.0, 45.0], ["M9", 250.0, 85.0], ["M9", 250.0, 125.0], ["M9", 250.0, 165.0], ["M9", 250.0, 205.0], ["M9", 290.0, 5.0], ["M9", 290.0, 45.0], ["M9", 290.0, 85.0], ["M9", 290.0, 125.0], ["M9", 290.0, 165.0], ["M9", 290.0, 205.0], ["M9", 330.0, 5.0], ["M9", 330.0, 45.0], ["M9", 330.0, 85.0], ["M9", 330.0, 125.0], ["M9", 330.0, 165.0], ["M9", 330.0, 205.0], ["M9", 370.0, 5.0], ["M9", 370.0, 45.0], ["M9", 370.0, 85.0], ["M9", 370.0, 125.0], ["M9", 370.0, 165.0], ["M9", 370.0, 205.0], ["M9", 410.0, 5.0], ["M9", 410.0, 45.0], ["M9", 410.0, 85.0], ["M9", 410.0, 125.0], ["M9", 410.0, 165.0], ["M9", 410.0, 205.0], ["M9", 450.0, 5.0], ["M9", 450.0, 45.0], ["M9", 450.0, 85.0], ["M9", 450.0, 125.0], ["M9", 450.0, 165.0], ["M9", 450.0, 205.0], ["M9", 490.0, 5.0], ["M9", 490.0, 45.0], ["M9", 490.0, 85.0], ["M9", 490.0, 125.0], ["M9", 490.0, 165.0], ["M9", 490.0, 205.0], ["M9", 530.0, 5.0], ["M9", 530.0, 45.0], ["M9", 530.0, 85.0], ["M9", 530.0, 125.0], ["M9", 530.0, 165.0], ["M9", 530.0, 205.0], ["M9", 570.0, 5.0], ["M9", 570.0, 45.0], ["M9", 570.0, 85.0], ["M9", 570.0, 125.0], ["M9", 570.0, 165.0], ["M9", 570.0, 205.0], ["M9", 610.0, 5.0], ["M9", 610.0, 45.0], ["M9", 610.0, 85.0], ["M9", 610.0, 125.0], ["M9", 610.0, 165.0], ["M9", 610.0, 205.0], ["M9", 650.0, 5.0], ["M9", 650.0, 45.0], ["M9", 650.0, 85.0], ["M9", 650.0, 125.0], ["M9", 650.0, 165.0], ["M9", 650.0, 205.0], ["M9", 690.0, 5.0], ["M9", 690.0, 45.0], ["M9", 690.0, 85.0], ["M9", 690.0, 125.0], ["M9", 690.0, 165.0], ["M9", 690.0, 205.0], ["M9", 730.0, 5.0], ["M9", 730.0, 45.0], ["M9", 730.0, 85.0], ["M9", 730.0, 125.0], ["M9", 730.0, 165.0], ["M9", 730.0, 205.0], ["M9", 770.0, 5.0], ["M9", 770.0, 45.0], ["M9", 770.0, 85.0], ["M9", 770.0, 125.0], ["M9", 770.0, 165.0], ["M9", 770.0, 205.0], ["M9", 810.0, 5.0], ["M9", 810.0, 45.0], ["M9", 810.0, 85.0], ["M9", 810.0, 125.0], ["M9", 810.0, 165.0], ["M9", 810.0, 205.0], ["M9", 850.0, 5.0], ["M9", 850.0, 45.0], ["M9", 850.0, 85.0], ["M9", 850.0, 125.0], ["M9", 850.0, 165.0], ["M9", 850.0, 205.0], ["M9", 890.0, 5.0], ["M9", 890.0, 45.0], ["M9", 890.0, 85.0], ["M9", 890.0, 125.0], ["M9", 890.0, 165.0], ["M9", 890.0, 205.0], ["M9", 930.0, 5.0], ["M9", 930.0, 45.0], ["M9", 930.0, 85.0], ["M9", 930.0, 125.0], ["M9", 930.0, 165.0], ["M9", 930.0, 205.0], ["M9", 970.0, 5.0], ["M9", 970.0, 45.0], ["M9", 970.0, 85.0], ["M9", 970.0, 125.0], ["M9", 970.0, 165.0], ["M9", 970.0, 205.0], ["M9", 1010.0, 5.0], ["M9", 1010.0, 45.0], ["M9", 1010.0, 85.0], ["M9", 1010.0, 125.0], ["M9", 1010.0, 165.0], ["M9", 1010.0, 205.0], ["M9", 1050.0, 5.0], ["M9", 1050.0, 45.0], ["M9", 1050.0, 85.0], ["M9", 1050.0, 125.0], ["M9", 1050.0, 165.0], ["M9", 1050.0, 205.0], ["M9", 1090.0, 5.0], ["M9", 1090.0, 45.0], ["M9", 1090.0, 85.0], ["M9", 1090.0, 125.0], ["M9", 1090.0, 165.0], ["M9", 1090.0, 205.0], ["M9", 1130.0, 5.0], ["M9", 1130.0, 45.0], ["M9", 1130.0, 85.0], ["M9", 1130.0, 125.0], ["M9", 1130.0, 165.0], ["M9", 1130.0, 205.0]]
sources.VSS = [["M9", 30.0, 25.0], ["M9", 30.0, 65.0], ["M9", 30.0, 105.0], ["M9", 30.0, 145.0], ["M9", 30.0, 185.0], ["M9", 30.0, 225.0], ["M9", 70.0, 25.0], ["M9", 70.0, 65.0], ["M9", 70.0, 105.0], ["M9", 70.0, 145.0], ["M9", 70.0, 185.0], ["M9", 70.0, 225.0], ["M9", 110.0, 25.0], ["M9", 110.0, 65.0], ["M9", 110.0, 105.0], ["M9", 110.0, 145.0], ["M9", 110.0, 185.0], ["M9", 110.0, 225.0], ["M9", 150.0, 25.0], ["M9", 150.0, 65.0], ["M9", 150.0, 105.0], ["M9", 150.0, 145.0], ["M9", 150.0, 185.0], ["M9", 150.0, 225.0], ["M9", 190.0, 25.0], ["M9", 190.0, 65.0], ["M9", 190.0, 105.0], ["M9", 190.0, 145.0], ["M9", 190.0, 185.0], ["M9", 190.0, 225.0], ["M9", 230.0, 25.0], ["M9", 230.0, 65.0], ["M9", 230.0, 105.0], ["M9", 230.0, 145.0], ["M9", 230.0, 185.0], ["M9", 230.0, 225.0], ["M9", 270.0, 25.0], ["M9", 270.0, 65.0], ["M9", 270.0, 105.0], ["M9", 270.0, 145.0], ["M9", 270.0, 185.0], ["M9", 270.0, 225.0], ["M9", 310.0, 25.0], ["M9", 310.0, 65.0], ["M9", 310.0, 105.0], ["M9", 310.0, 145.0], ["M9", 310.0, 185.0], ["M9", 310.0, 225.0], ["M9", 350.0, 25.0], ["M9", 350.0, 65.0], ["M9", 350.0, 105.0], ["M9", 350.0, 145.0], ["M9", 350.0, 185.0], ["M9", 350.0, 225.0], ["M9", 390.0, 25.0], ["M9", 390.0, 65.0], ["M9", 390.0, 105.0], ["M9", 390.0, 145.0], ["M9", 390.0, 185.0], ["M9", 390.0, 225.0], ["M9", 430.0, 25.0], ["M9", 430.0, 65.0], ["M9", 430.0, 105.0], ["M9", 430.0, 145.0], ["M9", 430.0, 185.0], ["M9", 430.0, 225.0], ["M9", 470.0, 25.0], ["M9", 470.0, 65.0], ["M9", 470.0, 105.0], ["M9", 470.0, 145.0], ["M9", 470.0, 185.0], ["M9", 470.0, 225.0], ["M9", 510.0, 25.0], ["M9", 510.0, 65.0], ["M9", 510.0, 105.0], ["M9", 510.0, 145.0], ["M9", 510.0, 185.0], ["M9", 510.0, 225.0], ["M9", 550.0, 25.0], ["M9", 550.0, 65.0], ["M9", 550.0, 105.0], ["M9", 550.0, 145.0], ["M9", 550.0, 185.0], ["M9", 550.0, 225.0], ["M9", 590.0, 25.0], ["M9", 590.0, 65.0], ["M9", 590.0, 105.0], ["M9", 590.0, 145.0], ["M9", 590.0, 185.0], ["M9", 590.0, 225.0], ["M9", 630.0, 25.0], ["M9", 630.0, 65.0], ["M9", 630.0, 105.0], ["M9", 630.0, 145.0], ["M9", 630.0, 185.0], ["M9", 630.0, 225.0], ["M9", 670.0, 25.0], ["M9", 670.0, 65.0], ["M9", 670.0, 105.0], ["M9", 670.0, 145.0], ["M9", 670.0, 185.0], ["M9", 670.0, 225.0], ["M9", 710.0, 25.0], ["M9", 710.0, 65.0], ["M9", 710.0, 105.0], ["M9", 710.0, 145.0], ["M9", 710.0, 185.0], ["M9", 710.0, 225.0], ["M9", 750.0, 25.0], ["M9", 750.0, 65.0], ["M9", 750.0, 105.0], ["M9", 750.0, 145.0], ["M9", 750.0, 185.0], ["M9", 750.0, 225.0], ["M9", 790.0, 25.0], ["M9", 790.0, 65.0], ["M9", 790.0, 105.0], ["M9", 790.0, 145.0], ["M9", 790.0, 185.0], ["M9", 790.0, 225.0], ["M9", 830.0, 25.0], ["M9", 830.0, 65.0], ["M9", 830.0, 105.0], ["M9", 830.0, 145.0], ["M9", 830.0, 185.0], ["M9", 830.0, 225.0], ["M9", 870.0, 25.0], ["M9", 870.0, 65.0], ["M9", 870.0, 105.0], ["M9", 870.0, 145.0], ["M9", 870.0, 185.0], ["M9", 870.0, 225.0], ["M9", 910.0, 25.0], ["M9", 910.0, 65.0], ["M9", 910.0, 105.0], ["M9", 910.0, 145.0], ["M9", 910.0, 185.0], ["M9", 910.0, 225.0], ["M9", 950.0, 25.0], ["M9", 950.0, 65.0], ["M9", 950.0, 105.0], ["M9", 950.0, 145.0], ["M9", 950.0, 185.0], ["M9", 950.0, 225.0], ["M9", 990.0, 25.0], ["M9", 990.0, 65.0], ["M9", 990.0, 105.0], ["M9", 990.0, 145.0], ["M9", 990.0, 185.0], ["M9", 990.0, 225.0], ["M9", 1030.0, 25.0], ["M9", 1030.0, 65.0], ["M9", 1030.0, 105.0], ["M9", 1030.0, 145.0], ["M9", 1030.0, 185.0], ["M9", 1030.0, 225.0], ["M9", 1070.0, 25.0], ["M9", 1070.0, 65.0], ["M9", 1070.0, 105.0], ["M9", 1070.0, 145.0], ["M9", 1070.0, 185.0], ["M9", 1070.0, 225.0], ["M9", 1110.0, 25.0], ["M9", 1110.0, 65.0], ["M9", 1110.0, 105.0], ["M9", 1110.0, 145.0], ["M9", 1110.0, 185.0], ["M9", 1110.0, 225.0]]
