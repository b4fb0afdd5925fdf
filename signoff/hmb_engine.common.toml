# The rtl check's last ABC call on the ECO1 netlist needs about 187 s of one core, and
# a limit of about 180 s killed it in runs on a loaded machine, which then reported 57
# unpaired registers and no time-out (runs/15_eco_repeat.rst). Every tool's time-out is
# tripled.
patience = 3

# clk_reg is divided from clk outside the block, with its rising edges on every other
# clk edge, so paths between the two are synchronous and timed by the SDC.
related_clocks = [["clk", "clk_reg"]]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# PORT BUDGETS OF SCAN AND SHIFT
# The scan ports keep half a clk period in func. In shift the functional ports keep
# their func budgets and the scan ports get a fifth of the 10 ns shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["client*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "clk_reg"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
# The chains are stitched after placement. In the RTL scan_in is unread and scan_out
# is tied low, and scan_en reaches only the clock gates.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan enable tree are added in the layout, and func holds scan_en and test_mode low"

# RESETS
# The entry is limited to func. Shift holds both resets high and only shifts the
# chains, so it is not searched, and an entry for shift would match nothing and fail.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port enters a two-flop synchronizer in its own domain (u_core_reset_sync, u_reg_reset_sync), and core_rst_n a second one on clk_reg for the chip reset count (u_chip_reset_sync), which time assertion and release"

# FIXED PORTS
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
         "m_axi_awlen", "m_axi_awsize", "m_axi_awburst",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]",
         "s_axil_bresp", "s_axil_rresp"]
reason = "every host burst is 8 INCR beats of 16 bytes at a 128-byte line address, and every register access is answered OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

# POWER AND IR DROP
# Power is that of the workload run in func at the typical corner, which is also the
# only corner of the SRAM views.
[power]
mode = "func"
corner = "TT"

# FEED POINTS
# Written by flow/power_sources.py from 2_floorplan.odb, for bumps at
# 43.2 um per rail. Run it again after a change to the outline or the grid.
[power.sources]
VDD = [
    ["M9", 6.280, 13.480],
    ["M9", 6.280, 56.680],
    ["M9", 6.280, 99.880],
    ["M9", 6.280, 143.080],
    ["M9", 6.280, 186.280],
    ["M9", 49.480, 13.480],
    ["M9", 49.480, 56.680],
    ["M9", 49.480, 99.880],
    ["M9", 49.480, 143.080],
    ["M9", 49.480, 186.280],
    ["M9", 92.680, 13.480],
    ["M9", 92.680, 56.680],
    ["M9", 92.680, 99.880],
    ["M9", 92.680, 143.080],
    ["M9", 92.680, 186.280],
    ["M9", 135.880, 13.480],
    ["M9", 135.880, 56.680],
    ["M9", 135.880, 99.880],
    ["M9", 135.880, 143.080],
    ["M9", 135.880, 186.280],
    ["M9", 179.080, 13.480],
    ["M9", 179.080, 56.680],
    ["M9", 179.080, 99.880],
    ["M9", 179.080, 143.080],
    ["M9", 179.080, 186.280],
    ["M9", 222.280, 13.480],
    ["M9", 222.280, 56.680],
    ["M9", 222.280, 99.880],
    ["M9", 222.280, 143.080],
    ["M9", 222.280, 186.280],
    ["M9", 265.480, 13.480],
    ["M9", 265.480, 56.680],
    ["M9", 265.480, 99.880],
    ["M9", 265.480, 143.080],
    ["M9", 265.480, 186.280],
    ["M9", 308.680, 13.480],
    ["M9", 308.680, 56.680],
    ["M9", 308.680, 99.880],
    ["M9", 308.680, 143.080],
    ["M9", 308.680, 186.280],
]
VSS = [
    ["M9", 24.680, 31.880],
    ["M9", 24.680, 75.080],
    ["M9", 24.680, 118.280],
    ["M9", 24.680, 161.480],
    ["M9", 24.680, 204.680],
    ["M9", 67.880, 31.880],
    ["M9", 67.880, 75.080],
    ["M9", 67.880, 118.280],
    ["M9", 67.880, 161.480],
    ["M9", 67.880, 204.680],
    ["M9", 111.080, 31.880],
    ["M9", 111.080, 75.080],
    ["M9", 111.080, 118.280],
    ["M9", 111.080, 161.480],
    ["M9", 111.080, 204.680],
    ["M9", 154.280, 31.880],
    ["M9", 154.280, 75.080],
    ["M9", 154.280, 118.280],
    ["M9", 154.280, 161.480],
    ["M9", 154.280, 204.680],
    ["M9", 197.480, 31.880],
    ["M9", 197.480, 75.080],
    ["M9", 197.480, 118.280],
    ["M9", 197.480, 161.480],
    ["M9", 197.480, 204.680],
    ["M9", 240.680, 31.880],
    ["M9", 240.680, 75.080],
    ["M9", 240.680, 118.280],
    ["M9", 240.680, 161.480],
    ["M9", 240.680, 204.680],
    ["M9", 283.880, 31.880],
    ["M9", 283.880, 75.080],
    ["M9", 283.880, 118.280],
    ["M9", 283.880, 161.480],
    ["M9", 283.880, 204.680],
    ["M9", 327.080, 31.880],
    ["M9", 327.080, 75.080],
    ["M9", 327.080, 118.280],
    ["M9", 327.080, 161.480],
    ["M9", 327.080, 204.680],
]
