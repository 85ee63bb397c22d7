# Written by scripts/base_hashes.sh (make base-hashes) from the base layout and its RTL
b629e76ed2d630e0a2b27b870f94f09482f95efdc1d8cf3de800a731455c871a  rtl/act_ingress.sv
e530ed7b70e449bcfb36ff1641089ebc77da9e9782dcb4475af1a47a8998e012  rtl/clock_gate.sv
27b7cafbde4cb303d188f88b2679ca39247fbd02c6344868630984beb4c82615  rtl/down_engine.sv
97fe74f2070dc642b746eb499e403cc6286523a6ecbff3506c19266f76ef3a0c  rtl/gate_engine.sv
885484af91b2f9ef3b8f034926e0545cb0fbebbfe195c28ee1492aebc9031b03  rtl/gate_lane.sv
daf6d178a87b69447a2b1515180e1fa6a8e095fdeb0bd7a5f66716bc7732a966  rtl/requant.sv
2d8245d922302efc37bed1b90f8c314b40552f687872f54ae39de3f5b28a31e6  rtl/reset_sync.sv
c976c1804070368fddf50a5bfac3976a78bda0f3693d2e198a2202dc0003a145  rtl/result_egress.sv
c7320296c86b2bdec1c386b9010f5dfbbfa45cf58204b0fa20398ca08346fa0e  rtl/rf_2p_128x64.sv
e6a210b69f1de581da8a7013e19048238b2a0bc177ce431dec1c0a370a7ff299  rtl/row_buffer.sv
232bae57ac8c9560aa4beed22ddff1805dcfe5ea043d8feed30668ccb90b8c2b  rtl/row_request.sv
a8601c501e5dccda62c3832692c00a71ee6d2455b28e5761ee280ce2fc5efeab  rtl/sram_1rw_128x64.sv
1dc39c3a45ac2d4b62120720bb6537d8fe0fc642ad808481c450440b46452b32  rtl/sram_1rw_256x64.sv
b2db5a068b01bdd3e2d196188cdd72b0119088abe39359cc3e962eb963129ebb  rtl/survivor_select.sv
445594529113da88b6acf46fc23c5a086e6bb170fae55a715a56f7d523a81f54  rtl/token_ctrl.sv
549d89eab3ddeecc941358da6df9c85cf872c426b6709136aa93bb73d016f8e1  rtl/up_engine.sv
adcccf2935b1bbaf9d8326130683135a1787948e3cb8ed184976be0e5b6f3447  rtl/vffn.sv
3c56ff876fbebd827fb482ea2a82e7b3a8ba04cd93d7f5867d0b1b5d1e9f308c  vffn.def
28c3fdb8bece5df9070e08ee20edbfbe081f3f39da5e0083b32d272af471fe77  vffn.gds
