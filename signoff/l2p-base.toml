[files]
synth = "build/l2p/synth/l2p.v"
def = "build/l2p/l2p.def"
gds = "build/l2p/l2p.gds"

[[macro]]
name = "l2p_bank"
lef = "build/l2p_bank/l2p_bank.lef"
gds = "build/l2p_bank/l2p_bank.gds"
lib = { slow = "build/l2p_bank/l2p_bank_ss.lib", typical = "build/l2p_bank/l2p_bank_tt.lib", fast = "build/l2p_bank/l2p_bank_ff.lib" }
