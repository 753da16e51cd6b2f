# Slice sign-off settings of every configuration

# Table macro
# The kit ships the macro without a usable model, so the project's own model stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "test_mode"]
reason = "slice registers take at most 16 bits of a write, and the slice's reset arrives registered from the strip with no synchronizer to bypass"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nlc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_slice.sdc"]

# Port budgets
# Every port is registered in the slice and in the strip below it, so each side gets
# half of the cycle (doc/plan.rst, port budgets of the slice). The constraints leave
# 550 ps outside, more than this bound.
[[timing.port]]
name = "sym_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "DFFHQNx2_ASAP7_75t_L"
load_ff = 5.0
