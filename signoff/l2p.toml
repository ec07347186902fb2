# The variant picks the layout, the kit and the banks' views: base is the signed-off layout
# on the kit as installed, eco the kit update's ECO of it on the updated kit
# (signoff run ... -D variant=eco).
include = ["signoff/l2p.limits.toml", "signoff/l2p-$variant.toml"]
design = "designs/l2p.json"
patience = 2

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/l2p_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_shift.sdc"]

# Port budgets beside the specification's: the scan ports in functional mode, every port
# in shift mode, and the drivers and loads. The locked entries bind first.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.174]
output_ns = [0.0, 0.174]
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
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# memories inside the banks
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
reason = "asynchronous resets, each released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.write_gray*", "u_*_fifo.read_gray*"]
reason = "FIFO pointers in Gray code, so that one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem_axi.clear_ack", "u_mem_axi.draining", "u_mem_axi.mem_request", "u_mem_core.clear_request", "u_mem_core.drain_request"]
reason = "level handshakes between the two sides of the bridge after a reset of one domain, each held until the other side answers"

# The FIFO words cross inside the register file macros, which the crossing check does not
# see into. They are read only behind the synchronized write pointer.

# constant and unread ports
[[allow]]
what = "constant_output"
names = ["m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_arlen[*]", "m_axi_arsize[*]", "m_axi_awburst[0]", "m_axi_awburst[1]", "m_axi_awlen[*]", "m_axi_awsize[*]", "m_axi_wlast"]
reason = "every AXI4 transaction is one 32-byte INCR beat, so its length, size, burst type and WLAST are fixed"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is a single beat, so its last flag carries nothing"

[[allow]]
what = "unread_input"
names = ["req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]"]
reason = "request bits that no request format uses, written as 0 and ignored by the interface specification"

# Bumps on M9 at a 40 um pitch for each rail, with the two rails 20 um apart, over the
# whole die and so over the bank column. The sources are written by scripts/bump_sites.py
# from the die size and the bump grid of flow/top/settings.tcl.
[power]
mode = "func"
sources.VDD = [
    ["M9", 20.0, 20.0], ["M9", 60.0, 20.0], ["M9", 100.0, 20.0], ["M9", 140.0, 20.0], ["M9", 180.0, 20.0],
    ["M9", 220.0, 20.0], ["M9", 260.0, 20.0], ["M9", 300.0, 20.0], ["M9", 340.0, 20.0], ["M9", 20.0, 60.0],
    ["M9", 60.0, 60.0], ["M9", 100.0, 60.0], ["M9", 140.0, 60.0], ["M9", 180.0, 60.0], ["M9", 220.0, 60.0],
    ["M9", 260.0, 60.0], ["M9", 300.0, 60.0], ["M9", 340.0, 60.0], ["M9", 20.0, 100.0], ["M9", 60.0, 100.0],
    ["M9", 100.0, 100.0], ["M9", 140.0, 100.0], ["M9", 180.0, 100.0], ["M9", 220.0, 100.0], ["M9", 260.0, 100.0],
    ["M9", 300.0, 100.0], ["M9", 340.0, 100.0], ["M9", 20.0, 140.0], ["M9", 60.0, 140.0], ["M9", 100.0, 140.0],
    ["M9", 140.0, 140.0], ["M9", 180.0, 140.0], ["M9", 220.0, 140.0], ["M9", 260.0, 140.0], ["M9", 300.0, 140.0],
    ["M9", 340.0, 140.0], ["M9", 20.0, 180.0], ["M9", 60.0, 180.0], ["M9", 100.0, 180.0], ["M9", 140.0, 180.0],
    ["M9", 180.0, 180.0], ["M9", 220.0, 180.0], ["M9", 260.0, 180.0], ["M9", 300.0, 180.0], ["M9", 340.0, 180.0],
    ["M9", 20.0, 220.0], ["M9", 60.0, 220.0], ["M9", 100.0, 220.0], ["M9", 140.0, 220.0], ["M9", 180.0, 220.0],
    ["M9", 220.0, 220.0], ["M9", 260.0, 220.0], ["M9", 300.0, 220.0], ["M9", 340.0, 220.0], ["M9", 20.0, 260.0],
    ["M9", 60.0, 260.0], ["M9", 100.0, 260.0], ["M9", 140.0, 260.0], ["M9", 180.0, 260.0], ["M9", 220.0, 260.0],
    ["M9", 260.0, 260.0], ["M9", 300.0, 260.0], ["M9", 340.0, 260.0], ["M9", 20.0, 300.0], ["M9", 60.0, 300.0],
    ["M9", 100.0, 300.0], ["M9", 140.0, 300.0], ["M9", 180.0, 300.0], ["M9", 220.0, 300.0], ["M9", 260.0, 300.0],
    ["M9", 300.0, 300.0], ["M9", 340.0, 300.0], ["M9", 20.0, 340.0], ["M9", 60.0, 340.0], ["M9", 100.0, 340.0],
    ["M9", 140.0, 340.0], ["M9", 180.0, 340.0], ["M9", 220.0, 340.0], ["M9", 260.0, 340.0], ["M9", 300.0, 340.0],
    ["M9", 340.0, 340.0], ["M9", 20.0, 380.0], ["M9", 60.0, 380.0], ["M9", 100.0, 380.0], ["M9", 140.0, 380.0],
    ["M9", 180.0, 380.0], ["M9", 220.0, 380.0], ["M9", 260.0, 380.0], ["M9", 300.0, 380.0], ["M9", 340.0, 380.0],
    ["M9", 20.0, 420.0], ["M9", 60.0, 420.0], ["M9", 100.0, 420.0], ["M9", 140.0, 420.0], ["M9", 180.0, 420.0],
    ["M9", 220.0, 420.0], ["M9", 260.0, 420.0], ["M9", 300.0, 420.0], ["M9", 340.0, 420.0], ["M9", 20.0, 460.0],
    ["M9", 60.0, 460.0], ["M9", 100.0, 460.0], ["M9", 140.0, 460.0], ["M9", 180.0, 460.0], ["M9", 220.0, 460.0],
    ["M9", 260.0, 460.0], ["M9", 300.0, 460.0], ["M9", 340.0, 460.0], ["M9", 20.0, 500.0], ["M9", 60.0, 500.0],
    ["M9", 100.0, 500.0], ["M9", 140.0, 500.0], ["M9", 180.0, 500.0], ["M9", 220.0, 500.0], ["M9", 260.0, 500.0],
    ["M9", 300.0, 500.0], ["M9", 340.0, 500.0], ["M9", 20.0, 540.0], ["M9", 60.0, 540.0], ["M9", 100.0, 540.0],
    ["M9", 140.0, 540.0], ["M9", 180.0, 540.0], ["M9", 220.0, 540.0], ["M9", 260.0, 540.0], ["M9", 300.0, 540.0],
    ["M9", 340.0, 540.0], ["M9", 20.0, 580.0], ["M9", 60.0, 580.0], ["M9", 100.0, 580.0], ["M9", 140.0, 580.0],
    ["M9", 180.0, 580.0], ["M9", 220.0, 580.0], ["M9", 260.0, 580.0], ["M9", 300.0, 580.0], ["M9", 340.0, 580.0],
    ["M9", 20.0, 620.0], ["M9", 60.0, 620.0], ["M9", 100.0, 620.0], ["M9", 140.0, 620.0], ["M9", 180.0, 620.0],
    ["M9", 220.0, 620.0], ["M9", 260.0, 620.0], ["M9", 300.0, 620.0], ["M9", 340.0, 620.0], ["M9", 20.0, 660.0],
    ["M9", 60.0, 660.0], ["M9", 100.0, 660.0], ["M9", 140.0, 660.0], ["M9", 180.0, 660.0], ["M9", 220.0, 660.0],
    ["M9", 260.0, 660.0], ["M9", 300.0, 660.0], ["M9", 340.0, 660.0],
]
sources.VSS = [
    ["M9", 40.0, 20.0], ["M9", 80.0, 20.0], ["M9", 120.0, 20.0], ["M9", 160.0, 20.0], ["M9", 200.0, 20.0],
    ["M9", 240.0, 20.0], ["M9", 280.0, 20.0], ["M9", 320.0, 20.0], ["M9", 360.0, 20.0], ["M9", 40.0, 60.0],
    ["M9", 80.0, 60.0], ["M9", 120.0, 60.0], ["M9", 160.0, 60.0], ["M9", 200.0, 60.0], ["M9", 240.0, 60.0],
    ["M9", 280.0, 60.0], ["M9", 320.0, 60.0], ["M9", 360.0, 60.0], ["M9", 40.0, 100.0], ["M9", 80.0, 100.0],
    ["M9", 120.0, 100.0], ["M9", 160.0, 100.0], ["M9", 200.0, 100.0], ["M9", 240.0, 100.0], ["M9", 280.0, 100.0],
    ["M9", 320.0, 100.0], ["M9", 360.0, 100.0], ["M9", 40.0, 140.0], ["M9", 80.0, 140.0], ["M9", 120.0, 140.0],
    ["M9", 160.0, 140.0], ["M9", 200.0, 140.0], ["M9", 240.0, 140.0], ["M9", 280.0, 140.0], ["M9", 320.0, 140.0],
    ["M9", 360.0, 140.0], ["M9", 40.0, 180.0], ["M9", 80.0, 180.0], ["M9", 120.0, 180.0], ["M9", 160.0, 180.0],
    ["M9", 200.0, 180.0], ["M9", 240.0, 180.0], ["M9", 280.0, 180.0], ["M9", 320.0, 180.0], ["M9", 360.0, 180.0],
    ["M9", 40.0, 220.0], ["M9", 80.0, 220.0], ["M9", 120.0, 220.0], ["M9", 160.0, 220.0], ["M9", 200.0, 220.0],
    ["M9", 240.0, 220.0], ["M9", 280.0, 220.0], ["M9", 320.0, 220.0], ["M9", 360.0, 220.0], ["M9", 40.0, 260.0],
    ["M9", 80.0, 260.0], ["M9", 120.0, 260.0], ["M9", 160.0, 260.0], ["M9", 200.0, 260.0], ["M9", 240.0, 260.0],
    ["M9", 280.0, 260.0], ["M9", 320.0, 260.0], ["M9", 360.0, 260.0], ["M9", 40.0, 300.0], ["M9", 80.0, 300.0],
    ["M9", 120.0, 300.0], ["M9", 160.0, 300.0], ["M9", 200.0, 300.0], ["M9", 240.0, 300.0], ["M9", 280.0, 300.0],
    ["M9", 320.0, 300.0], ["M9", 360.0, 300.0], ["M9", 40.0, 340.0], ["M9", 80.0, 340.0], ["M9", 120.0, 340.0],
    ["M9", 160.0, 340.0], ["M9", 200.0, 340.0], ["M9", 240.0, 340.0], ["M9", 280.0, 340.0], ["M9", 320.0, 340.0],
    ["M9", 360.0, 340.0], ["M9", 40.0, 380.0], ["M9", 80.0, 380.0], ["M9", 120.0, 380.0], ["M9", 160.0, 380.0],
    ["M9", 200.0, 380.0], ["M9", 240.0, 380.0], ["M9", 280.0, 380.0], ["M9", 320.0, 380.0], ["M9", 360.0, 380.0],
    ["M9", 40.0, 420.0], ["M9", 80.0, 420.0], ["M9", 120.0, 420.0], ["M9", 160.0, 420.0], ["M9", 200.0, 420.0],
    ["M9", 240.0, 420.0], ["M9", 280.0, 420.0], ["M9", 320.0, 420.0], ["M9", 360.0, 420.0], ["M9", 40.0, 460.0],
    ["M9", 80.0, 460.0], ["M9", 120.0, 460.0], ["M9", 160.0, 460.0], ["M9", 200.0, 460.0], ["M9", 240.0, 460.0],
    ["M9", 280.0, 460.0], ["M9", 320.0, 460.0], ["M9", 360.0, 460.0], ["M9", 40.0, 500.0], ["M9", 80.0, 500.0],
    ["M9", 120.0, 500.0], ["M9", 160.0, 500.0], ["M9", 200.0, 500.0], ["M9", 240.0, 500.0], ["M9", 280.0, 500.0],
    ["M9", 320.0, 500.0], ["M9", 360.0, 500.0], ["M9", 40.0, 540.0], ["M9", 80.0, 540.0], ["M9", 120.0, 540.0],
    ["M9", 160.0, 540.0], ["M9", 200.0, 540.0], ["M9", 240.0, 540.0], ["M9", 280.0, 540.0], ["M9", 320.0, 540.0],
    ["M9", 360.0, 540.0], ["M9", 40.0, 580.0], ["M9", 80.0, 580.0], ["M9", 120.0, 580.0], ["M9", 160.0, 580.0],
    ["M9", 200.0, 580.0], ["M9", 240.0, 580.0], ["M9", 280.0, 580.0], ["M9", 320.0, 580.0], ["M9", 360.0, 580.0],
    ["M9", 40.0, 620.0], ["M9", 80.0, 620.0], ["M9", 120.0, 620.0], ["M9", 160.0, 620.0], ["M9", 200.0, 620.0],
    ["M9", 240.0, 620.0], ["M9", 280.0, 620.0], ["M9", 320.0, 620.0], ["M9", 360.0, 620.0], ["M9", 40.0, 660.0],
    ["M9", 80.0, 660.0], ["M9", 120.0, 660.0], ["M9", 160.0, 660.0], ["M9", 200.0, 660.0], ["M9", 240.0, 660.0],
    ["M9", 280.0, 660.0], ["M9", 320.0, 660.0], ["M9", 360.0, 660.0],
]
