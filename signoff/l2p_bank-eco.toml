# The kit update's ECO of the signed-off layout, read with the updated kit that make kit
# writes: no banned cell in its LEF or Liberty, and 10% more capacitance on M1 to M7 in its
# extraction rules.
name = "l2p_bank-eco"

# The ECO's netlist stands for synthesis: the baseline's synthesized netlist holds banned
# cells, which the updated kit's Liberty no longer defines.
[files]
synth = "build/eco/l2p_bank/l2p_bank.v"
def = "build/eco/l2p_bank/l2p_bank.def"
gds = "build/eco/l2p_bank/l2p_bank.gds"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# The platform's own lists: the 211120 release of the AO, OA and SIMPLE cells (the kit
# also ships a later SIMPLE RVT FF file that defines the same cells again), INVBUF 220122
# and SEQ 220123.
[[corner]]
name = "SS"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_211120.lib.gz", "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz", "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_211120.lib.gz", "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz", "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*_*VT_FF_nldm_211120.lib.gz", "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz", "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib"]
rcx = "build/kit/asap7/rcx_patterns.rules"

# The ECO swaps and adds cells and repairs timing with the cells of the updated kit; the
# outline, the pins and their order stay as signed off.
[frozen]
start = "build/eco/l2p_bank/frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a kit update taken by ECO on the signed-off layout"
