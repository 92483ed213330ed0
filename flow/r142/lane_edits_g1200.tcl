# Release 1.4.2's mend of the 1.2 GHz lane, on release 1.3's routed lane
# Net by net from release 1.3's lane netlist of the grade; sign-off proves
# the result against release 1.4.2's RTL.
#   _07449_   weight_address == {last_pair[7:1], 1}   (AND5 _24482_)
#   _03859_   ~last_pair[0]                            (QN)
#   net6502   ~weights_done                            (hold7178)
#   _04803_   constant_write[1], _04806_ constant_write[3] (AND3 _22163_, _22166_)
#   net4055   last_offset[0], net6047 last_offset[1], net5118 ~last_offset[1]

# Weights, cluster 04 beside the load unit's pointer logic: _21731_, which
# gives weight_write to the memory and the pointer, takes
# ~weights_done & ~weight_padding in place of ~weights_done, where
# weight_padding = at the last entry and P odd; ~weights_done keeps its
# hold buffer.
r14_net {r142_weight_padding_n}
r14_net {r142_weight_open}
r14_connect {spare_04_nand} A {_07449_}
r14_connect {spare_04_nand} B {_03859_}
r14_connect {spare_04_nand} Y {r142_weight_padding_n}
r14_connect {spare_04_mux} A1 {net6502}
r14_connect {spare_04_mux} A2 {r142_weight_padding_n}
r14_connect {spare_04_mux} B1 {spare_04_low}
r14_connect {spare_04_mux} Y {r142_weight_open}
r14_connect {_21731_} A {r142_weight_open}

# Constants, cluster 07 beside their write decode: the clock gates of
# constants 1 and 3 take their write gated by ~constant_padding, which at
# pointer 1 is last_offset != 0 and at pointer 3 is last_offset != 2. The
# cluster drives each released wire to its gate; the pointer logic
# (AO33 _37470_) keeps constant 1's write ungated.
r14_net {r142_constant1_decoded}
r14_net {r142_constant3_decoded}
r14_net {r142_constant3_write_n}
r14_connect {_22163_} Y {r142_constant1_decoded}
r14_connect {_37470_} A3 {r142_constant1_decoded}
r14_connect {spare_07_mux} A1 {r142_constant1_decoded}
r14_connect {spare_07_mux} A2 {net4055}
r14_connect {spare_07_mux} B1 {r142_constant1_decoded}
r14_connect {spare_07_mux} B2 {net6047}
r14_connect {spare_07_mux} Y {_04803_}
r14_connect {_22166_} Y {r142_constant3_decoded}
r14_connect {spare_07_oai} A1 {net4055}
r14_connect {spare_07_oai} A2 {net5118}
r14_connect {spare_07_oai} B {r142_constant3_decoded}
r14_connect {spare_07_oai} Y {r142_constant3_write_n}
r14_connect {spare_07_inv0} A {r142_constant3_write_n}
r14_connect {spare_07_inv0} Y {_04806_}
