[files]
synth = "build/l2p_bank/synth/l2p_bank.v"
def = "build/l2p_bank/l2p_bank.def"
gds = "build/l2p_bank/l2p_bank.gds"

