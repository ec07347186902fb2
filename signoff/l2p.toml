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

# Bumps on M9 at a 40 um pitch for each rail over the whole die and so over the bank
# column: VDD columns 2 um west and VSS columns 2 um east of the bank column's centre line,
# and the two rails' rows 20 um apart. The sources are written by scripts/bump_sites.py
# from the die size and the bump grid of flow/top/settings.tcl.
[power]
mode = "func"
sources.VDD = [
    ["M9", 30.024, 10.0], ["M9", 70.024, 10.0], ["M9", 110.024, 10.0], ["M9", 150.024, 10.0], ["M9", 190.024, 10.0],
    ["M9", 230.024, 10.0], ["M9", 270.024, 10.0], ["M9", 310.024, 10.0], ["M9", 350.024, 10.0], ["M9", 30.024, 50.0],
    ["M9", 70.024, 50.0], ["M9", 110.024, 50.0], ["M9", 150.024, 50.0], ["M9", 190.024, 50.0], ["M9", 230.024, 50.0],
    ["M9", 270.024, 50.0], ["M9", 310.024, 50.0], ["M9", 350.024, 50.0], ["M9", 30.024, 90.0], ["M9", 70.024, 90.0],
    ["M9", 110.024, 90.0], ["M9", 150.024, 90.0], ["M9", 190.024, 90.0], ["M9", 230.024, 90.0], ["M9", 270.024, 90.0],
    ["M9", 310.024, 90.0], ["M9", 350.024, 90.0], ["M9", 30.024, 130.0], ["M9", 70.024, 130.0], ["M9", 110.024, 130.0],
    ["M9", 150.024, 130.0], ["M9", 190.024, 130.0], ["M9", 230.024, 130.0], ["M9", 270.024, 130.0], ["M9", 310.024, 130.0],
    ["M9", 350.024, 130.0], ["M9", 30.024, 170.0], ["M9", 70.024, 170.0], ["M9", 110.024, 170.0], ["M9", 150.024, 170.0],
    ["M9", 190.024, 170.0], ["M9", 230.024, 170.0], ["M9", 270.024, 170.0], ["M9", 310.024, 170.0], ["M9", 350.024, 170.0],
    ["M9", 30.024, 210.0], ["M9", 70.024, 210.0], ["M9", 110.024, 210.0], ["M9", 150.024, 210.0], ["M9", 190.024, 210.0],
    ["M9", 230.024, 210.0], ["M9", 270.024, 210.0], ["M9", 310.024, 210.0], ["M9", 350.024, 210.0], ["M9", 30.024, 250.0],
    ["M9", 70.024, 250.0], ["M9", 110.024, 250.0], ["M9", 150.024, 250.0], ["M9", 190.024, 250.0], ["M9", 230.024, 250.0],
    ["M9", 270.024, 250.0], ["M9", 310.024, 250.0], ["M9", 350.024, 250.0], ["M9", 30.024, 290.0], ["M9", 70.024, 290.0],
    ["M9", 110.024, 290.0], ["M9", 150.024, 290.0], ["M9", 190.024, 290.0], ["M9", 230.024, 290.0], ["M9", 270.024, 290.0],
    ["M9", 310.024, 290.0], ["M9", 350.024, 290.0], ["M9", 30.024, 330.0], ["M9", 70.024, 330.0], ["M9", 110.024, 330.0],
    ["M9", 150.024, 330.0], ["M9", 190.024, 330.0], ["M9", 230.024, 330.0], ["M9", 270.024, 330.0], ["M9", 310.024, 330.0],
    ["M9", 350.024, 330.0], ["M9", 30.024, 370.0], ["M9", 70.024, 370.0], ["M9", 110.024, 370.0], ["M9", 150.024, 370.0],
    ["M9", 190.024, 370.0], ["M9", 230.024, 370.0], ["M9", 270.024, 370.0], ["M9", 310.024, 370.0], ["M9", 350.024, 370.0],
    ["M9", 30.024, 410.0], ["M9", 70.024, 410.0], ["M9", 110.024, 410.0], ["M9", 150.024, 410.0], ["M9", 190.024, 410.0],
    ["M9", 230.024, 410.0], ["M9", 270.024, 410.0], ["M9", 310.024, 410.0], ["M9", 350.024, 410.0], ["M9", 30.024, 450.0],
    ["M9", 70.024, 450.0], ["M9", 110.024, 450.0], ["M9", 150.024, 450.0], ["M9", 190.024, 450.0], ["M9", 230.024, 450.0],
    ["M9", 270.024, 450.0], ["M9", 310.024, 450.0], ["M9", 350.024, 450.0], ["M9", 30.024, 490.0], ["M9", 70.024, 490.0],
    ["M9", 110.024, 490.0], ["M9", 150.024, 490.0], ["M9", 190.024, 490.0], ["M9", 230.024, 490.0], ["M9", 270.024, 490.0],
    ["M9", 310.024, 490.0], ["M9", 350.024, 490.0], ["M9", 30.024, 530.0], ["M9", 70.024, 530.0], ["M9", 110.024, 530.0],
    ["M9", 150.024, 530.0], ["M9", 190.024, 530.0], ["M9", 230.024, 530.0], ["M9", 270.024, 530.0], ["M9", 310.024, 530.0],
    ["M9", 350.024, 530.0], ["M9", 30.024, 570.0], ["M9", 70.024, 570.0], ["M9", 110.024, 570.0], ["M9", 150.024, 570.0],
    ["M9", 190.024, 570.0], ["M9", 230.024, 570.0], ["M9", 270.024, 570.0], ["M9", 310.024, 570.0], ["M9", 350.024, 570.0],
    ["M9", 30.024, 610.0], ["M9", 70.024, 610.0], ["M9", 110.024, 610.0], ["M9", 150.024, 610.0], ["M9", 190.024, 610.0],
    ["M9", 230.024, 610.0], ["M9", 270.024, 610.0], ["M9", 310.024, 610.0], ["M9", 350.024, 610.0], ["M9", 30.024, 650.0],
    ["M9", 70.024, 650.0], ["M9", 110.024, 650.0], ["M9", 150.024, 650.0], ["M9", 190.024, 650.0], ["M9", 230.024, 650.0],
    ["M9", 270.024, 650.0], ["M9", 310.024, 650.0], ["M9", 350.024, 650.0],
]
sources.VSS = [
    ["M9", 34.024, 30.0], ["M9", 74.024, 30.0], ["M9", 114.024, 30.0], ["M9", 154.024, 30.0], ["M9", 194.024, 30.0],
    ["M9", 234.024, 30.0], ["M9", 274.024, 30.0], ["M9", 314.024, 30.0], ["M9", 354.024, 30.0], ["M9", 34.024, 70.0],
    ["M9", 74.024, 70.0], ["M9", 114.024, 70.0], ["M9", 154.024, 70.0], ["M9", 194.024, 70.0], ["M9", 234.024, 70.0],
    ["M9", 274.024, 70.0], ["M9", 314.024, 70.0], ["M9", 354.024, 70.0], ["M9", 34.024, 110.0], ["M9", 74.024, 110.0],
    ["M9", 114.024, 110.0], ["M9", 154.024, 110.0], ["M9", 194.024, 110.0], ["M9", 234.024, 110.0], ["M9", 274.024, 110.0],
    ["M9", 314.024, 110.0], ["M9", 354.024, 110.0], ["M9", 34.024, 150.0], ["M9", 74.024, 150.0], ["M9", 114.024, 150.0],
    ["M9", 154.024, 150.0], ["M9", 194.024, 150.0], ["M9", 234.024, 150.0], ["M9", 274.024, 150.0], ["M9", 314.024, 150.0],
    ["M9", 354.024, 150.0], ["M9", 34.024, 190.0], ["M9", 74.024, 190.0], ["M9", 114.024, 190.0], ["M9", 154.024, 190.0],
    ["M9", 194.024, 190.0], ["M9", 234.024, 190.0], ["M9", 274.024, 190.0], ["M9", 314.024, 190.0], ["M9", 354.024, 190.0],
    ["M9", 34.024, 230.0], ["M9", 74.024, 230.0], ["M9", 114.024, 230.0], ["M9", 154.024, 230.0], ["M9", 194.024, 230.0],
    ["M9", 234.024, 230.0], ["M9", 274.024, 230.0], ["M9", 314.024, 230.0], ["M9", 354.024, 230.0], ["M9", 34.024, 270.0],
    ["M9", 74.024, 270.0], ["M9", 114.024, 270.0], ["M9", 154.024, 270.0], ["M9", 194.024, 270.0], ["M9", 234.024, 270.0],
    ["M9", 274.024, 270.0], ["M9", 314.024, 270.0], ["M9", 354.024, 270.0], ["M9", 34.024, 310.0], ["M9", 74.024, 310.0],
    ["M9", 114.024, 310.0], ["M9", 154.024, 310.0], ["M9", 194.024, 310.0], ["M9", 234.024, 310.0], ["M9", 274.024, 310.0],
    ["M9", 314.024, 310.0], ["M9", 354.024, 310.0], ["M9", 34.024, 350.0], ["M9", 74.024, 350.0], ["M9", 114.024, 350.0],
    ["M9", 154.024, 350.0], ["M9", 194.024, 350.0], ["M9", 234.024, 350.0], ["M9", 274.024, 350.0], ["M9", 314.024, 350.0],
    ["M9", 354.024, 350.0], ["M9", 34.024, 390.0], ["M9", 74.024, 390.0], ["M9", 114.024, 390.0], ["M9", 154.024, 390.0],
    ["M9", 194.024, 390.0], ["M9", 234.024, 390.0], ["M9", 274.024, 390.0], ["M9", 314.024, 390.0], ["M9", 354.024, 390.0],
    ["M9", 34.024, 430.0], ["M9", 74.024, 430.0], ["M9", 114.024, 430.0], ["M9", 154.024, 430.0], ["M9", 194.024, 430.0],
    ["M9", 234.024, 430.0], ["M9", 274.024, 430.0], ["M9", 314.024, 430.0], ["M9", 354.024, 430.0], ["M9", 34.024, 470.0],
    ["M9", 74.024, 470.0], ["M9", 114.024, 470.0], ["M9", 154.024, 470.0], ["M9", 194.024, 470.0], ["M9", 234.024, 470.0],
    ["M9", 274.024, 470.0], ["M9", 314.024, 470.0], ["M9", 354.024, 470.0], ["M9", 34.024, 510.0], ["M9", 74.024, 510.0],
    ["M9", 114.024, 510.0], ["M9", 154.024, 510.0], ["M9", 194.024, 510.0], ["M9", 234.024, 510.0], ["M9", 274.024, 510.0],
    ["M9", 314.024, 510.0], ["M9", 354.024, 510.0], ["M9", 34.024, 550.0], ["M9", 74.024, 550.0], ["M9", 114.024, 550.0],
    ["M9", 154.024, 550.0], ["M9", 194.024, 550.0], ["M9", 234.024, 550.0], ["M9", 274.024, 550.0], ["M9", 314.024, 550.0],
    ["M9", 354.024, 550.0], ["M9", 34.024, 590.0], ["M9", 74.024, 590.0], ["M9", 114.024, 590.0], ["M9", 154.024, 590.0],
    ["M9", 194.024, 590.0], ["M9", 234.024, 590.0], ["M9", 274.024, 590.0], ["M9", 314.024, 590.0], ["M9", 354.024, 590.0],
    ["M9", 34.024, 630.0], ["M9", 74.024, 630.0], ["M9", 114.024, 630.0], ["M9", 154.024, 630.0], ["M9", 194.024, 630.0],
    ["M9", 234.024, 630.0], ["M9", 274.024, 630.0], ["M9", 314.024, 630.0], ["M9", 354.024, 630.0], ["M9", 34.024, 670.0],
    ["M9", 74.024, 670.0], ["M9", 114.024, 670.0], ["M9", 154.024, 670.0], ["M9", 194.024, 670.0], ["M9", 234.024, 670.0],
    ["M9", 274.024, 670.0], ["M9", 314.024, 670.0], ["M9", 354.024, 670.0],
]
