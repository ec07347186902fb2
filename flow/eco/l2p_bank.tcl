# The walk's data macros take their address from the deepest logic of the bank, which the
# updated kit left 10 ps short after the ECO's rounds, while their read data keeps 258 ps of
# setup and their inputs 30 ps of hold at FF. A buffer on each macro's clock pin moves that
# slack to the address.
set eco_macro_clock_buffer {fakeram_256x128 BUFx4f_ASAP7_75t_R}
