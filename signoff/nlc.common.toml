# Top sign-off settings of every configuration

# Table macro, inside every slice
# The kit ships the macro without a usable model, so the project's own model stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Modes
# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/nlc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc.sdc"]

# Ports without a budget in the specification
# Scan ports, clocks, resets and test controls in func, and every port in shift, are
# held to the symbol ports' budget, which the constraints give them or exceed.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["sym_rst_n"]
to = ["u_reset.u_sym_sync.first_stage"]
reason = "both edges pass the symbol clock's two-stage synchronizer, whose output the symbol registers take synchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_sync.first_stage"]
reason = "both edges pass the configuration clock's two-stage synchronizer, whose output the configuration registers take synchronously"

[[crossing]]
scheme = "reset"
from = ["sym_rst_n"]
to = ["u_reset.sym_flag_stages"]
reason = "the symbol reset flag of the configuration clock: sym_rst_n sets both stages asynchronously so that the configuration port closes before the symbol registers take the reset, and the release passes both stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.status_busy"]
reason = "the bridge's request and acknowledge, and the symbol side's busy status, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_opcode", "u_bridge.request_slice", "u_bridge.request_addr", "u_bridge.request_wdata"]
to = ["u_bridge.exec_opcode", "u_bridge.exec_slice", "u_bridge.exec_addr", "u_bridge.exec_wdata"]
reason = "held from a cycle before the request rises until the acknowledge is seen, and taken in the symbol clock only by the gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.result_data", "u_bridge.result_error"]
to = ["u_cfg_port.g_word[*].word"]
reason = "held from the transaction's end while the acknowledge is up, and taken in the configuration clock only when the synchronized acknowledge finishes the transaction"
