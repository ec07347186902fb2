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
    ["M9", 30.024, 14.0], ["M9", 70.024, 14.0], ["M9", 110.024, 14.0], ["M9", 150.024, 14.0], ["M9", 190.024, 14.0],
    ["M9", 230.024, 14.0], ["M9", 270.024, 14.0], ["M9", 310.024, 14.0], ["M9", 350.024, 14.0], ["M9", 390.024, 14.0],
    ["M9", 30.024, 54.0], ["M9", 70.024, 54.0], ["M9", 110.024, 54.0], ["M9", 150.024, 54.0], ["M9", 190.024, 54.0],
    ["M9", 230.024, 54.0], ["M9", 270.024, 54.0], ["M9", 310.024, 54.0], ["M9", 350.024, 54.0], ["M9", 390.024, 54.0],
    ["M9", 30.024, 94.0], ["M9", 70.024, 94.0], ["M9", 110.024, 94.0], ["M9", 150.024, 94.0], ["M9", 190.024, 94.0],
    ["M9", 230.024, 94.0], ["M9", 270.024, 94.0], ["M9", 310.024, 94.0], ["M9", 350.024, 94.0], ["M9", 390.024, 94.0],
    ["M9", 30.024, 134.0], ["M9", 70.024, 134.0], ["M9", 110.024, 134.0], ["M9", 150.024, 134.0], ["M9", 190.024, 134.0],
    ["M9", 230.024, 134.0], ["M9", 270.024, 134.0], ["M9", 310.024, 134.0], ["M9", 350.024, 134.0], ["M9", 390.024, 134.0],
    ["M9", 30.024, 174.0], ["M9", 70.024, 174.0], ["M9", 110.024, 174.0], ["M9", 150.024, 174.0], ["M9", 190.024, 174.0],
    ["M9", 230.024, 174.0], ["M9", 270.024, 174.0], ["M9", 310.024, 174.0], ["M9", 350.024, 174.0], ["M9", 390.024, 174.0],
    ["M9", 30.024, 214.0], ["M9", 70.024, 214.0], ["M9", 110.024, 214.0], ["M9", 150.024, 214.0], ["M9", 190.024, 214.0],
    ["M9", 230.024, 214.0], ["M9", 270.024, 214.0], ["M9", 310.024, 214.0], ["M9", 350.024, 214.0], ["M9", 390.024, 214.0],
    ["M9", 30.024, 254.0], ["M9", 70.024, 254.0], ["M9", 110.024, 254.0], ["M9", 150.024, 254.0], ["M9", 190.024, 254.0],
    ["M9", 230.024, 254.0], ["M9", 270.024, 254.0], ["M9", 310.024, 254.0], ["M9", 350.024, 254.0], ["M9", 390.024, 254.0],
    ["M9", 30.024, 294.0], ["M9", 70.024, 294.0], ["M9", 110.024, 294.0], ["M9", 150.024, 294.0], ["M9", 190.024, 294.0],
    ["M9", 230.024, 294.0], ["M9", 270.024, 294.0], ["M9", 310.024, 294.0], ["M9", 350.024, 294.0], ["M9", 390.024, 294.0],
    ["M9", 30.024, 334.0], ["M9", 70.024, 334.0], ["M9", 110.024, 334.0], ["M9", 150.024, 334.0], ["M9", 190.024, 334.0],
    ["M9", 230.024, 334.0], ["M9", 270.024, 334.0], ["M9", 310.024, 334.0], ["M9", 350.024, 334.0], ["M9", 390.024, 334.0],
    ["M9", 30.024, 374.0], ["M9", 70.024, 374.0], ["M9", 110.024, 374.0], ["M9", 150.024, 374.0], ["M9", 190.024, 374.0],
    ["M9", 230.024, 374.0], ["M9", 270.024, 374.0], ["M9", 310.024, 374.0], ["M9", 350.024, 374.0], ["M9", 390.024, 374.0],
    ["M9", 30.024, 414.0], ["M9", 70.024, 414.0], ["M9", 110.024, 414.0], ["M9", 150.024, 414.0], ["M9", 190.024, 414.0],
    ["M9", 230.024, 414.0], ["M9", 270.024, 414.0], ["M9", 310.024, 414.0], ["M9", 350.024, 414.0], ["M9", 390.024, 414.0],
    ["M9", 30.024, 454.0], ["M9", 70.024, 454.0], ["M9", 110.024, 454.0], ["M9", 150.024, 454.0], ["M9", 190.024, 454.0],
    ["M9", 230.024, 454.0], ["M9", 270.024, 454.0], ["M9", 310.024, 454.0], ["M9", 350.024, 454.0], ["M9", 390.024, 454.0],
    ["M9", 30.024, 494.0], ["M9", 70.024, 494.0], ["M9", 110.024, 494.0], ["M9", 150.024, 494.0], ["M9", 190.024, 494.0],
    ["M9", 230.024, 494.0], ["M9", 270.024, 494.0], ["M9", 310.024, 494.0], ["M9", 350.024, 494.0], ["M9", 390.024, 494.0],
    ["M9", 30.024, 534.0], ["M9", 70.024, 534.0], ["M9", 110.024, 534.0], ["M9", 150.024, 534.0], ["M9", 190.024, 534.0],
    ["M9", 230.024, 534.0], ["M9", 270.024, 534.0], ["M9", 310.024, 534.0], ["M9", 350.024, 534.0], ["M9", 390.024, 534.0],
    ["M9", 30.024, 574.0], ["M9", 70.024, 574.0], ["M9", 110.024, 574.0], ["M9", 150.024, 574.0], ["M9", 190.024, 574.0],
    ["M9", 230.024, 574.0], ["M9", 270.024, 574.0], ["M9", 310.024, 574.0], ["M9", 350.024, 574.0], ["M9", 390.024, 574.0],
    ["M9", 30.024, 614.0], ["M9", 70.024, 614.0], ["M9", 110.024, 614.0], ["M9", 150.024, 614.0], ["M9", 190.024, 614.0],
    ["M9", 230.024, 614.0], ["M9", 270.024, 614.0], ["M9", 310.024, 614.0], ["M9", 350.024, 614.0], ["M9", 390.024, 614.0],
    ["M9", 30.024, 654.0], ["M9", 70.024, 654.0], ["M9", 110.024, 654.0], ["M9", 150.024, 654.0], ["M9", 190.024, 654.0],
    ["M9", 230.024, 654.0], ["M9", 270.024, 654.0], ["M9", 310.024, 654.0], ["M9", 350.024, 654.0], ["M9", 390.024, 654.0],
    ["M9", 30.024, 694.0], ["M9", 70.024, 694.0], ["M9", 110.024, 694.0], ["M9", 150.024, 694.0], ["M9", 190.024, 694.0],
    ["M9", 230.024, 694.0], ["M9", 270.024, 694.0], ["M9", 310.024, 694.0], ["M9", 350.024, 694.0], ["M9", 390.024, 694.0],
]
sources.VSS = [
    ["M9", 34.024, 34.0], ["M9", 74.024, 34.0], ["M9", 114.024, 34.0], ["M9", 154.024, 34.0], ["M9", 194.024, 34.0],
    ["M9", 234.024, 34.0], ["M9", 274.024, 34.0], ["M9", 314.024, 34.0], ["M9", 354.024, 34.0], ["M9", 394.024, 34.0],
    ["M9", 34.024, 74.0], ["M9", 74.024, 74.0], ["M9", 114.024, 74.0], ["M9", 154.024, 74.0], ["M9", 194.024, 74.0],
    ["M9", 234.024, 74.0], ["M9", 274.024, 74.0], ["M9", 314.024, 74.0], ["M9", 354.024, 74.0], ["M9", 394.024, 74.0],
    ["M9", 34.024, 114.0], ["M9", 74.024, 114.0], ["M9", 114.024, 114.0], ["M9", 154.024, 114.0], ["M9", 194.024, 114.0],
    ["M9", 234.024, 114.0], ["M9", 274.024, 114.0], ["M9", 314.024, 114.0], ["M9", 354.024, 114.0], ["M9", 394.024, 114.0],
    ["M9", 34.024, 154.0], ["M9", 74.024, 154.0], ["M9", 114.024, 154.0], ["M9", 154.024, 154.0], ["M9", 194.024, 154.0],
    ["M9", 234.024, 154.0], ["M9", 274.024, 154.0], ["M9", 314.024, 154.0], ["M9", 354.024, 154.0], ["M9", 394.024, 154.0],
    ["M9", 34.024, 194.0], ["M9", 74.024, 194.0], ["M9", 114.024, 194.0], ["M9", 154.024, 194.0], ["M9", 194.024, 194.0],
    ["M9", 234.024, 194.0], ["M9", 274.024, 194.0], ["M9", 314.024, 194.0], ["M9", 354.024, 194.0], ["M9", 394.024, 194.0],
    ["M9", 34.024, 234.0], ["M9", 74.024, 234.0], ["M9", 114.024, 234.0], ["M9", 154.024, 234.0], ["M9", 194.024, 234.0],
    ["M9", 234.024, 234.0], ["M9", 274.024, 234.0], ["M9", 314.024, 234.0], ["M9", 354.024, 234.0], ["M9", 394.024, 234.0],
    ["M9", 34.024, 274.0], ["M9", 74.024, 274.0], ["M9", 114.024, 274.0], ["M9", 154.024, 274.0], ["M9", 194.024, 274.0],
    ["M9", 234.024, 274.0], ["M9", 274.024, 274.0], ["M9", 314.024, 274.0], ["M9", 354.024, 274.0], ["M9", 394.024, 274.0],
    ["M9", 34.024, 314.0], ["M9", 74.024, 314.0], ["M9", 114.024, 314.0], ["M9", 154.024, 314.0], ["M9", 194.024, 314.0],
    ["M9", 234.024, 314.0], ["M9", 274.024, 314.0], ["M9", 314.024, 314.0], ["M9", 354.024, 314.0], ["M9", 394.024, 314.0],
    ["M9", 34.024, 354.0], ["M9", 74.024, 354.0], ["M9", 114.024, 354.0], ["M9", 154.024, 354.0], ["M9", 194.024, 354.0],
    ["M9", 234.024, 354.0], ["M9", 274.024, 354.0], ["M9", 314.024, 354.0], ["M9", 354.024, 354.0], ["M9", 394.024, 354.0],
    ["M9", 34.024, 394.0], ["M9", 74.024, 394.0], ["M9", 114.024, 394.0], ["M9", 154.024, 394.0], ["M9", 194.024, 394.0],
    ["M9", 234.024, 394.0], ["M9", 274.024, 394.0], ["M9", 314.024, 394.0], ["M9", 354.024, 394.0], ["M9", 394.024, 394.0],
    ["M9", 34.024, 434.0], ["M9", 74.024, 434.0], ["M9", 114.024, 434.0], ["M9", 154.024, 434.0], ["M9", 194.024, 434.0],
    ["M9", 234.024, 434.0], ["M9", 274.024, 434.0], ["M9", 314.024, 434.0], ["M9", 354.024, 434.0], ["M9", 394.024, 434.0],
    ["M9", 34.024, 474.0], ["M9", 74.024, 474.0], ["M9", 114.024, 474.0], ["M9", 154.024, 474.0], ["M9", 194.024, 474.0],
    ["M9", 234.024, 474.0], ["M9", 274.024, 474.0], ["M9", 314.024, 474.0], ["M9", 354.024, 474.0], ["M9", 394.024, 474.0],
    ["M9", 34.024, 514.0], ["M9", 74.024, 514.0], ["M9", 114.024, 514.0], ["M9", 154.024, 514.0], ["M9", 194.024, 514.0],
    ["M9", 234.024, 514.0], ["M9", 274.024, 514.0], ["M9", 314.024, 514.0], ["M9", 354.024, 514.0], ["M9", 394.024, 514.0],
    ["M9", 34.024, 554.0], ["M9", 74.024, 554.0], ["M9", 114.024, 554.0], ["M9", 154.024, 554.0], ["M9", 194.024, 554.0],
    ["M9", 234.024, 554.0], ["M9", 274.024, 554.0], ["M9", 314.024, 554.0], ["M9", 354.024, 554.0], ["M9", 394.024, 554.0],
    ["M9", 34.024, 594.0], ["M9", 74.024, 594.0], ["M9", 114.024, 594.0], ["M9", 154.024, 594.0], ["M9", 194.024, 594.0],
    ["M9", 234.024, 594.0], ["M9", 274.024, 594.0], ["M9", 314.024, 594.0], ["M9", 354.024, 594.0], ["M9", 394.024, 594.0],
    ["M9", 34.024, 634.0], ["M9", 74.024, 634.0], ["M9", 114.024, 634.0], ["M9", 154.024, 634.0], ["M9", 194.024, 634.0],
    ["M9", 234.024, 634.0], ["M9", 274.024, 634.0], ["M9", 314.024, 634.0], ["M9", 354.024, 634.0], ["M9", 394.024, 634.0],
    ["M9", 34.024, 674.0], ["M9", 74.024, 674.0], ["M9", 114.024, 674.0], ["M9", 154.024, 674.0], ["M9", 194.024, 674.0],
    ["M9", 234.024, 674.0], ["M9", 274.024, 674.0], ["M9", 314.024, 674.0], ["M9", 354.024, 674.0], ["M9", 394.024, 674.0],
    ["M9", 34.024, 714.0], ["M9", 74.024, 714.0], ["M9", 114.024, 714.0], ["M9", 154.024, 714.0], ["M9", 194.024, 714.0],
    ["M9", 234.024, 714.0], ["M9", 274.024, 714.0], ["M9", 314.024, 714.0], ["M9", 354.024, 714.0], ["M9", 394.024, 714.0],
]
