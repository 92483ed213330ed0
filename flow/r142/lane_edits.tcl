# Release 1.4.2's mend of the 1.067 GHz lane, on release 1.3's routed lane
# Net by net from release 1.3's lane netlist; sign-off proves the result
# against release 1.4.2's RTL.
#   _07449_   weight_address == {last_pair[7:1], 1}   (AND5 _24482_)
#   net4421   ~last_pair[0]                            (load_slew4425)
#   _03951_   ~weights_done                            (QN, into AND2 _21731_)
#   _21387_   weights_done                             (INV _37370_)
#   _04803_   constant_write[1], _04806_ constant_write[3] (AND3 _22163_, _22166_)
#   net1253   last_offset[0], net4723 last_offset[1], net3792 ~last_offset[1]

# Weights, cluster 19 beside the load unit's pointer logic: _21731_, which
# gives weight_write to the memory and the pointer, takes
# ~(weights_done | weight_padding) in place of ~weights_done, where
# weight_padding = at the last entry and P odd.
#   _21387_   weights_done                             (INV _37370_)
r14_net {r142_weight_open}
r14_connect {spare_19_aoi} A1 {_07449_}
r14_connect {spare_19_aoi} A2 {net4421}
r14_connect {spare_19_aoi} B {_21387_}
r14_connect {spare_19_aoi} Y {r142_weight_open}
r14_connect {_21731_} A {r142_weight_open}

# Constants: the clock gates of constants 1 and 3 take their write gated by
# ~constant_padding, which at pointer 1 is last_offset != 0 and at pointer 3
# is last_offset != 2. Constant 1's write also steps the pointer, so only
# its gate's pin moves, to cluster 20 between the ends of the offset nets
# and the gate. Constant 3's write goes to its gate alone, so cluster 33
# beside its decode drives the released wire to the gate.
r14_net {r142_constant1_write_n}
r14_net {r142_constant1_write}
r14_connect {spare_20_oai} A1 {net1253}
r14_connect {spare_20_oai} A2 {net4723}
r14_connect {spare_20_oai} B {_04803_}
r14_connect {spare_20_oai} Y {r142_constant1_write_n}
r14_connect {spare_20_inv0} A {r142_constant1_write_n}
r14_connect {spare_20_inv0} Y {r142_constant1_write}
r14_connect {u_constants.g_constant[1].u_clock_gate.u_icg} ENA {r142_constant1_write}
r14_net {r142_constant3_decoded}
r14_net {r142_constant3_write_n}
r14_connect {_22166_} Y {r142_constant3_decoded}
r14_connect {spare_33_oai} A1 {net1253}
r14_connect {spare_33_oai} A2 {net3792}
r14_connect {spare_33_oai} B {r142_constant3_decoded}
r14_connect {spare_33_oai} Y {r142_constant3_write_n}
r14_connect {spare_33_inv0} A {r142_constant3_write_n}
r14_connect {spare_33_inv0} Y {_04806_}
