include = "signoff/l2p_bank.limits.toml"
design = "designs/l2p_bank.json"

[files]
synth = "build/l2p_bank/synth/l2p_bank.v"
def = "build/l2p_bank/l2p_bank.def"
gds = "build/l2p_bank/l2p_bank.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# the bank is fed over its M6 straps, which are its supply pins
[power]
mode = "func"
