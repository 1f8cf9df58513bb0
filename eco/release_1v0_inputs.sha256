47aaefcb03d705a636fce736230d5bbc1285541a2b1caa78e16b871b3759bbc9  constraints/pollack_cfr.sdc
aae764dc48a1545f73daee142b94d691650e521ef3c783743c8efd7130d78bd0  flow/config.mk
957ed8a7893b3db9e7bd23c4ed897a2a7d1f1dea4963b2fdba05d2b2d96c06cb  flow/constraints_check.tcl
f33ecc5463236a546f8015e37037fb3bf70e2e95bc52424d267ee2450952f431  flow/cts.tcl
80ddb8ce4ccb8ebf7a0860cdb70473d4cfff41871c90be399d0cac0389f23e21  flow/cts_sram_tap.tcl
815a92d159efa79951bd0cb6263e5cc409b019a871ba3c14fee4a5746714b35b  flow/def.tcl
8a3484f99ab77bd3d168a85b4c2d5eb920567e218c6177ffefe5b96e35f7e1a4  flow/hook_check.tcl
e9f0f4528a9515383f79bf1397b7afffeb0b4178e6aed2e4f5bcb682450e37b1  flow/layers.tcl
528326b7bc2c2629b9c4c64791e8c9cc528ae36de1c7ff59fe91155766158f53  flow/macros.tcl
da1f2a79448b8824cd4566ad8d90e75e34255c55ee81d5d1775a7fc4246048cf  flow/netlist.tcl
36316f694deca6ede31340ca5c891c76d52cd136702cf1d59b76d300f89640e3  flow/outline.tcl
b9d4ef570cae4c2ac10c5058fb066193798948fa836b83b3ea4e2f9e68371ae6  flow/pdn.tcl
02142f15da5092c22ec7b4cd81a3d2f8db08ba1c08d3bf0820ee1fbf3cbb3c96  flow/picture.tcl
f4f383e99c1a064e2628291a8ea461167f8ba47fb7483a7a94030bdd191dc153  flow/pins.tcl
d6f5da3b6ed4c771b4a9703de07cbe6ad20f51d04cc4918300f59f5a21b84623  flow/place_report.tcl
ec24d92eda18a53e57d3e79cf9f110df5e6006c94e08efbe9f94a4e79539dfac  flow/rows.tcl
98b8b98574f45a74a7533ae9e7141b233f5f8bdeef95ea5d0b62df1c61ce9aab  flow/scan_stitch.tcl
41917cfab791ebf54b535516b2c6cfcdb3553bdbca29965a6f2b256001489a27  flow/scan_swap.tcl
5b77fe9780d92ac606ac674a58c9562f2160d9bebed992dfe60950fdff23bc10  flow/supply_check.tcl
9538de34711314ef7a82a50fca1a62f546c17b45420b352ecaa3ae643a70c23b  flow/tracks.tcl
7ce21c6c920d69a809e26c11a02c5b8e9990dd8bb6bf9974e457ca691d799156  flow/views_abstract.tcl
176144f572a8568d399a03e2b31fc757021a36248545a31cd2dcfe4bd327d9d0  flow/views_check_abstract.tcl
53b95b9ae66ee8d41ea4f08d2a93e49a48ea5c4b507496d13de49688f33e582e  flow/views_check_gds.py
8e9aee908d119c4d866683adeabdbf7a33f24ccbf6901d32eeb813ab414ab966  flow/views_check_timing.tcl
f3e2a0c30dc5c3f1b2ea94fd0280f6a9494b4ca5fafe744fb6fc859e60cb9ded  flow/views_extract.tcl
eef8b9ceb2bb9159c853aba989c744e5b30b7ddaa577e063b1459e427dbc1f66  flow/views_ports.tcl
5e54b702450a7e284664ea435168cc6c2c728e7cea0530ee71120822f96a23cc  flow/views_sdc.tcl
b313179dab29488f6299106b0f41c578da90a55c5e5a2008369bac3f9ad21c83  flow/views_timing.tcl
a6bab97ead51cc8335a0a5b6c7a232c35982708ec87b9260f90a7427cbf7fe18  mk/flow.mk
83af9e739e386f35130dfdf6cacd047f884e35c9bedd70f10e6d1e1c2a523016  releases/1v0/rtl/carrier_channel.v
1fab68f6a5f34a3cd0b1de04761fca24b1467c74f10ab6bbba455ad7e24ec1be  releases/1v0/rtl/carrier_gain.v
66817b26733c7957187aeb54b1245c524af4b89c1091aff24e926c7206a064b6  releases/1v0/rtl/carrier_sum.v
6bac18e9e8c982bc594d4014a346e3fa7414de7646a60257d786299821691100  releases/1v0/rtl/clock_gate.v
310d3ba93df201fe221b84f1b01008e0c741c26c50e998c4463fb5b92b76d769  releases/1v0/rtl/complex_mixer.v
7101a8629ddee3c19ef3ed17ae1628bb4c7a825876096ca5ec4019611e03dcb6  releases/1v0/rtl/control_registers.v
952309fc142d6dc4d4a20416843809471266268a7257ba44d087131f840cc8de  releases/1v0/rtl/crest_reducer.v
dcd20e65f80c988fade585b40388bd840ffae41d82ed128f203ef241783d6c39  releases/1v0/rtl/delay_line_control.v
049dc6d93ca36583c7085d19d329162f550d24aa23342162e0afc28f2976390a  releases/1v0/rtl/frame_counter.v
be7e2a4ec5f052c5c7f8e0e72e8b927d94c5e0e6b922bcb3256052d1285f194f  releases/1v0/rtl/memory_bist.v
c249c1acd8a37af36185cfcc0db488195885e1601725d1e18320cfc464047758  releases/1v0/rtl/output_register.v
73112360513d1d1a867741cb5c7cfcf81e5d138301ffe84456e79fb907222f85  releases/1v0/rtl/peak_search.v
7bc28d727e0357605ebf8dec7c3fcbaf13ca93ed46f72b115d63521d1af3bcf8  releases/1v0/rtl/pipelined_multiplier.v
0b6db249b42691203e64eabd82193e2f0a50b0d0ea1a388ed28086a079157578  releases/1v0/rtl/pollack_cfr.v
142e61837c31c9fa1427653645b74491075ca2c075f126f20d659183b787a644  releases/1v0/rtl/pulse_shaper.v
e42c58859b1620899448ba480dfa6cda1786db2a93f76a086fb2b31dad66629e  releases/1v0/rtl/register_access.v
b32ecf628e5255fbea5f6c30d02128a636c30c776dbb97e42875d96f8062ce36  releases/1v0/rtl/register_front_end.v
cb6546df2e35c3c2c0141e3cb95ea4bd592fa2fbec73f993826d10650cc4d1e7  releases/1v0/rtl/register_port.v
04be501f1e9e5aef3e29a19f86dc0ab16f6c635838099c8a69dbd9dff82fd361  releases/1v0/rtl/reset_pipeline.v
876d7c989d4bf5783914ad2cc0bfa632d26b69ebffe5ad68b26908c4398e5546  releases/1v0/rtl/sample_scaler.v
a5244873461dde676e9edda978163c18929873d2296d3a0b4e948dc3d903a75f  releases/1v0/rtl/slot_table.v
58ac5c60d8f5e93c1fb661ac61a29a4670abc2fbedbb6e53f7d7da0fcfffcfdc  releases/1v0/rtl/sram_256x16.v
65cb29c4930975dd98760053cc6c14a1433fa4aba1053fc5505c83565e9d6e66  releases/1v0/rtl/sram_256x32.v
8b739928571616cbd5a1dfcbd2c96a31350965fb3923873772f0525d5d319b24  releases/1v0/rtl/sram_256x64.v
3a6b5dc69c4058d92db9900365c7a525d5c33f9d9bcc132217214c3b777f7344  releases/1v0/rtl/symbol_input.v
863e4bb245ee215586fbc649bc9b292a5c4c4f5c637fbc62a719447e6acc93a0  releases/1v0/rtl/symbol_mapper.v
bcad6bd1f02ed5206829af7854e2c28e251eba0cc8c1d068d91e3cd01753a749  releases/1v0/rtl/sync_2ff.v
6d204a9b60ea13fa05c358050bcd42764086a3a1be486414a2c361063f7111ee  releases/1v0/rtl/table_access.v
65420572550871b1c03389bf1877ddd060cf7339731c3e544a6b90c5c8d783d2  releases/1v0/rtl/window_products.v
6cf92f03d6c601d75019c0b421b6095ccbc02a3f572cc318a79f79510f25f793  releases/1v0/rtl/window_sweep.v
7166e2b5a80c375bee130058940d169d7e941332132370da204c94cafe25cfc0  tools/synth.tcl
89f96d64f97de2efc5e5874a5fbe488860aefae599b787cc879cfe42fe91c2b7  tools/tools.mk
