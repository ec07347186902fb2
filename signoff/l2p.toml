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
    ["M9", 2.984, 14.0], ["M9", 42.984, 14.0], ["M9", 82.984, 14.0], ["M9", 122.984, 14.0], ["M9", 162.984, 14.0],
    ["M9", 202.984, 14.0], ["M9", 242.984, 14.0], ["M9", 282.984, 14.0], ["M9", 322.984, 14.0], ["M9", 362.984, 14.0],
    ["M9", 2.984, 54.0], ["M9", 42.984, 54.0], ["M9", 82.984, 54.0], ["M9", 122.984, 54.0], ["M9", 162.984, 54.0],
    ["M9", 202.984, 54.0], ["M9", 242.984, 54.0], ["M9", 282.984, 54.0], ["M9", 322.984, 54.0], ["M9", 362.984, 54.0],
    ["M9", 2.984, 94.0], ["M9", 42.984, 94.0], ["M9", 82.984, 94.0], ["M9", 122.984, 94.0], ["M9", 162.984, 94.0],
    ["M9", 202.984, 94.0], ["M9", 242.984, 94.0], ["M9", 282.984, 94.0], ["M9", 322.984, 94.0], ["M9", 362.984, 94.0],
    ["M9", 2.984, 134.0], ["M9", 42.984, 134.0], ["M9", 82.984, 134.0], ["M9", 122.984, 134.0], ["M9", 162.984, 134.0],
    ["M9", 202.984, 134.0], ["M9", 242.984, 134.0], ["M9", 282.984, 134.0], ["M9", 322.984, 134.0], ["M9", 362.984, 134.0],
    ["M9", 2.984, 174.0], ["M9", 42.984, 174.0], ["M9", 82.984, 174.0], ["M9", 122.984, 174.0], ["M9", 162.984, 174.0],
    ["M9", 202.984, 174.0], ["M9", 242.984, 174.0], ["M9", 282.984, 174.0], ["M9", 322.984, 174.0], ["M9", 362.984, 174.0],
    ["M9", 2.984, 214.0], ["M9", 42.984, 214.0], ["M9", 82.984, 214.0], ["M9", 122.984, 214.0], ["M9", 162.984, 214.0],
    ["M9", 202.984, 214.0], ["M9", 242.984, 214.0], ["M9", 282.984, 214.0], ["M9", 322.984, 214.0], ["M9", 362.984, 214.0],
    ["M9", 2.984, 254.0], ["M9", 42.984, 254.0], ["M9", 82.984, 254.0], ["M9", 122.984, 254.0], ["M9", 162.984, 254.0],
    ["M9", 202.984, 254.0], ["M9", 242.984, 254.0], ["M9", 282.984, 254.0], ["M9", 322.984, 254.0], ["M9", 362.984, 254.0],
    ["M9", 2.984, 294.0], ["M9", 42.984, 294.0], ["M9", 82.984, 294.0], ["M9", 122.984, 294.0], ["M9", 162.984, 294.0],
    ["M9", 202.984, 294.0], ["M9", 242.984, 294.0], ["M9", 282.984, 294.0], ["M9", 322.984, 294.0], ["M9", 362.984, 294.0],
    ["M9", 2.984, 334.0], ["M9", 42.984, 334.0], ["M9", 82.984, 334.0], ["M9", 122.984, 334.0], ["M9", 162.984, 334.0],
    ["M9", 202.984, 334.0], ["M9", 242.984, 334.0], ["M9", 282.984, 334.0], ["M9", 322.984, 334.0], ["M9", 362.984, 334.0],
    ["M9", 2.984, 374.0], ["M9", 42.984, 374.0], ["M9", 82.984, 374.0], ["M9", 122.984, 374.0], ["M9", 162.984, 374.0],
    ["M9", 202.984, 374.0], ["M9", 242.984, 374.0], ["M9", 282.984, 374.0], ["M9", 322.984, 374.0], ["M9", 362.984, 374.0],
    ["M9", 2.984, 414.0], ["M9", 42.984, 414.0], ["M9", 82.984, 414.0], ["M9", 122.984, 414.0], ["M9", 162.984, 414.0],
    ["M9", 202.984, 414.0], ["M9", 242.984, 414.0], ["M9", 282.984, 414.0], ["M9", 322.984, 414.0], ["M9", 362.984, 414.0],
    ["M9", 2.984, 454.0], ["M9", 42.984, 454.0], ["M9", 82.984, 454.0], ["M9", 122.984, 454.0], ["M9", 162.984, 454.0],
    ["M9", 202.984, 454.0], ["M9", 242.984, 454.0], ["M9", 282.984, 454.0], ["M9", 322.984, 454.0], ["M9", 362.984, 454.0],
    ["M9", 2.984, 494.0], ["M9", 42.984, 494.0], ["M9", 82.984, 494.0], ["M9", 122.984, 494.0], ["M9", 162.984, 494.0],
    ["M9", 202.984, 494.0], ["M9", 242.984, 494.0], ["M9", 282.984, 494.0], ["M9", 322.984, 494.0], ["M9", 362.984, 494.0],
    ["M9", 2.984, 534.0], ["M9", 42.984, 534.0], ["M9", 82.984, 534.0], ["M9", 122.984, 534.0], ["M9", 162.984, 534.0],
    ["M9", 202.984, 534.0], ["M9", 242.984, 534.0], ["M9", 282.984, 534.0], ["M9", 322.984, 534.0], ["M9", 362.984, 534.0],
    ["M9", 2.984, 574.0], ["M9", 42.984, 574.0], ["M9", 82.984, 574.0], ["M9", 122.984, 574.0], ["M9", 162.984, 574.0],
    ["M9", 202.984, 574.0], ["M9", 242.984, 574.0], ["M9", 282.984, 574.0], ["M9", 322.984, 574.0], ["M9", 362.984, 574.0],
    ["M9", 2.984, 614.0], ["M9", 42.984, 614.0], ["M9", 82.984, 614.0], ["M9", 122.984, 614.0], ["M9", 162.984, 614.0],
    ["M9", 202.984, 614.0], ["M9", 242.984, 614.0], ["M9", 282.984, 614.0], ["M9", 322.984, 614.0], ["M9", 362.984, 614.0],
    ["M9", 2.984, 654.0], ["M9", 42.984, 654.0], ["M9", 82.984, 654.0], ["M9", 122.984, 654.0], ["M9", 162.984, 654.0],
    ["M9", 202.984, 654.0], ["M9", 242.984, 654.0], ["M9", 282.984, 654.0], ["M9", 322.984, 654.0], ["M9", 362.984, 654.0],
    ["M9", 2.984, 694.0], ["M9", 42.984, 694.0], ["M9", 82.984, 694.0], ["M9", 122.984, 694.0], ["M9", 162.984, 694.0],
    ["M9", 202.984, 694.0], ["M9", 242.984, 694.0], ["M9", 282.984, 694.0], ["M9", 322.984, 694.0], ["M9", 362.984, 694.0],
]
sources.VSS = [
    ["M9", 6.984, 34.0], ["M9", 46.984, 34.0], ["M9", 86.984, 34.0], ["M9", 126.984, 34.0], ["M9", 166.984, 34.0],
    ["M9", 206.984, 34.0], ["M9", 246.984, 34.0], ["M9", 286.984, 34.0], ["M9", 326.984, 34.0], ["M9", 366.984, 34.0],
    ["M9", 6.984, 74.0], ["M9", 46.984, 74.0], ["M9", 86.984, 74.0], ["M9", 126.984, 74.0], ["M9", 166.984, 74.0],
    ["M9", 206.984, 74.0], ["M9", 246.984, 74.0], ["M9", 286.984, 74.0], ["M9", 326.984, 74.0], ["M9", 366.984, 74.0],
    ["M9", 6.984, 114.0], ["M9", 46.984, 114.0], ["M9", 86.984, 114.0], ["M9", 126.984, 114.0], ["M9", 166.984, 114.0],
    ["M9", 206.984, 114.0], ["M9", 246.984, 114.0], ["M9", 286.984, 114.0], ["M9", 326.984, 114.0], ["M9", 366.984, 114.0],
    ["M9", 6.984, 154.0], ["M9", 46.984, 154.0], ["M9", 86.984, 154.0], ["M9", 126.984, 154.0], ["M9", 166.984, 154.0],
    ["M9", 206.984, 154.0], ["M9", 246.984, 154.0], ["M9", 286.984, 154.0], ["M9", 326.984, 154.0], ["M9", 366.984, 154.0],
    ["M9", 6.984, 194.0], ["M9", 46.984, 194.0], ["M9", 86.984, 194.0], ["M9", 126.984, 194.0], ["M9", 166.984, 194.0],
    ["M9", 206.984, 194.0], ["M9", 246.984, 194.0], ["M9", 286.984, 194.0], ["M9", 326.984, 194.0], ["M9", 366.984, 194.0],
    ["M9", 6.984, 234.0], ["M9", 46.984, 234.0], ["M9", 86.984, 234.0], ["M9", 126.984, 234.0], ["M9", 166.984, 234.0],
    ["M9", 206.984, 234.0], ["M9", 246.984, 234.0], ["M9", 286.984, 234.0], ["M9", 326.984, 234.0], ["M9", 366.984, 234.0],
    ["M9", 6.984, 274.0], ["M9", 46.984, 274.0], ["M9", 86.984, 274.0], ["M9", 126.984, 274.0], ["M9", 166.984, 274.0],
    ["M9", 206.984, 274.0], ["M9", 246.984, 274.0], ["M9", 286.984, 274.0], ["M9", 326.984, 274.0], ["M9", 366.984, 274.0],
    ["M9", 6.984, 314.0], ["M9", 46.984, 314.0], ["M9", 86.984, 314.0], ["M9", 126.984, 314.0], ["M9", 166.984, 314.0],
    ["M9", 206.984, 314.0], ["M9", 246.984, 314.0], ["M9", 286.984, 314.0], ["M9", 326.984, 314.0], ["M9", 366.984, 314.0],
    ["M9", 6.984, 354.0], ["M9", 46.984, 354.0], ["M9", 86.984, 354.0], ["M9", 126.984, 354.0], ["M9", 166.984, 354.0],
    ["M9", 206.984, 354.0], ["M9", 246.984, 354.0], ["M9", 286.984, 354.0], ["M9", 326.984, 354.0], ["M9", 366.984, 354.0],
    ["M9", 6.984, 394.0], ["M9", 46.984, 394.0], ["M9", 86.984, 394.0], ["M9", 126.984, 394.0], ["M9", 166.984, 394.0],
    ["M9", 206.984, 394.0], ["M9", 246.984, 394.0], ["M9", 286.984, 394.0], ["M9", 326.984, 394.0], ["M9", 366.984, 394.0],
    ["M9", 6.984, 434.0], ["M9", 46.984, 434.0], ["M9", 86.984, 434.0], ["M9", 126.984, 434.0], ["M9", 166.984, 434.0],
    ["M9", 206.984, 434.0], ["M9", 246.984, 434.0], ["M9", 286.984, 434.0], ["M9", 326.984, 434.0], ["M9", 366.984, 434.0],
    ["M9", 6.984, 474.0], ["M9", 46.984, 474.0], ["M9", 86.984, 474.0], ["M9", 126.984, 474.0], ["M9", 166.984, 474.0],
    ["M9", 206.984, 474.0], ["M9", 246.984, 474.0], ["M9", 286.984, 474.0], ["M9", 326.984, 474.0], ["M9", 366.984, 474.0],
    ["M9", 6.984, 514.0], ["M9", 46.984, 514.0], ["M9", 86.984, 514.0], ["M9", 126.984, 514.0], ["M9", 166.984, 514.0],
    ["M9", 206.984, 514.0], ["M9", 246.984, 514.0], ["M9", 286.984, 514.0], ["M9", 326.984, 514.0], ["M9", 366.984, 514.0],
    ["M9", 6.984, 554.0], ["M9", 46.984, 554.0], ["M9", 86.984, 554.0], ["M9", 126.984, 554.0], ["M9", 166.984, 554.0],
    ["M9", 206.984, 554.0], ["M9", 246.984, 554.0], ["M9", 286.984, 554.0], ["M9", 326.984, 554.0], ["M9", 366.984, 554.0],
    ["M9", 6.984, 594.0], ["M9", 46.984, 594.0], ["M9", 86.984, 594.0], ["M9", 126.984, 594.0], ["M9", 166.984, 594.0],
    ["M9", 206.984, 594.0], ["M9", 246.984, 594.0], ["M9", 286.984, 594.0], ["M9", 326.984, 594.0], ["M9", 366.984, 594.0],
    ["M9", 6.984, 634.0], ["M9", 46.984, 634.0], ["M9", 86.984, 634.0], ["M9", 126.984, 634.0], ["M9", 166.984, 634.0],
    ["M9", 206.984, 634.0], ["M9", 246.984, 634.0], ["M9", 286.984, 634.0], ["M9", 326.984, 634.0], ["M9", 366.984, 634.0],
    ["M9", 6.984, 674.0], ["M9", 46.984, 674.0], ["M9", 86.984, 674.0], ["M9", 126.984, 674.0], ["M9", 166.984, 674.0],
    ["M9", 206.984, 674.0], ["M9", 246.984, 674.0], ["M9", 286.984, 674.0], ["M9", 326.984, 674.0], ["M9", 366.984, 674.0],
    ["M9", 6.984, 714.0], ["M9", 46.984, 714.0], ["M9", 86.984, 714.0], ["M9", 126.984, 714.0], ["M9", 166.984, 714.0],
    ["M9", 206.984, 714.0], ["M9", 246.984, 714.0], ["M9", 286.984, 714.0], ["M9", 326.984, 714.0], ["M9", 366.984, 714.0],
]
