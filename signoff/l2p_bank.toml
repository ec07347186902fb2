# The variant picks the layout and the kit: base is the signed-off layout on the kit as
# installed, eco the kit update's ECO of it on the updated kit (signoff run ... -D variant=eco).
include = ["signoff/l2p_bank.limits.toml", "signoff/l2p_bank-$variant.toml"]
design = "designs/l2p_bank.json"
# The clocks, sdc, constrained and exceptions checks trace each of the bank's 1,085 ports
# on its own, in two passes, in one timing session a mode. On the layout of run 032 the
# first pass took about two hours in each mode, and the second had reached 758 (func) and
# 715 (shift) ports when the session's time-out of 180 minutes at patience 3 ended it
# (run 033). Patience 5 gives each session 300 minutes for the about 215 that the two
# passes need.
patience = 5

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/l2p_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_bank_shift.sdc"]

# Port budgets of the bank, the project's own: 60% of the period outside for functional
# ports and 20% for scan ports, as the constraints derive them. The first entry that
# matches a port binds.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.174]
output_ns = [0.0, 0.174]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.521]
output_ns = [0.0, 0.521]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# macros of the top, which the bank's bench builds around it
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The update unit's rules are judged at the bank's own ports, which the top-level bench may not reach.
[[extra_bench]]
top = "l2p_bank_tb"
files = ["tb/l2p_bank_checks.sv", "tb/l2p_bank_tb.sv"]
plusargs = ["+test=locks", "+test=retries", "+test=served", "+test=waiters", "+test=ones", "+test=owners"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["base_count[0]", "base_count[1]", "base_count[2]", "base_count[3]", "base_count[4]", "base_node[0]", "base_node[1]", "base_node[2]", "base_node[3]", "base_node[4]"]
reason = "the map's base addresses are aligned to the 32-byte line, so their low five bits are never read"

[[allow]]
what = "unread_input"
names = ["req_work_data[26]", "req_work_data[27]", "req_work_data[28]", "req_work_data[29]", "req_work_data[42]", "req_work_data[43]", "req_work_data[44]", "req_work_data[45]", "req_work_data[58]", "req_work_data[59]", "req_work_data[60]", "req_work_data[61]", "req_work_data[74]", "req_work_data[75]", "req_work_data[76]", "req_work_data[77]", "req_work_data[90]", "req_work_data[91]", "req_work_data[92]", "req_work_data[93]", "req_work_data[106]", "req_work_data[107]", "req_work_data[108]", "req_work_data[109]", "req_work_data[122]", "req_work_data[123]", "req_work_data[124]", "req_work_data[125]", "req_work_data[138]", "req_work_data[139]", "req_work_data[140]", "req_work_data[141]"]
reason = "reserved bits of the eight path steps of a work item, carried at the port for later use and never read"

# the bank is fed over its M6 straps, which are its supply pins
[power]
mode = "func"
