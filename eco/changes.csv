# Written by scripts/eco_plan.py (make eco-plan) from the base layout
instance,pin,old_net,new_net,function
spare_23_nor2_0,A,spare_23_low,u_act_ingress._0306_,configuration beat in the input register
spare_23_nor2_0,B,spare_23_low,u_act_ingress._0307_,configuration beat in the input register
spare_23_nor2_0,Y,,row_cap_load,configuration beat in the input register
spare_23_inv_0,A,spare_23_low,row_cap_load,cap hold select
spare_23_inv_0,Y,,row_cap_keep,cap hold select
spare_23_ao22_0,A1,spare_23_low,row_cap_load,inverted cap hold mux
spare_23_ao22_0,A2,spare_23_low,u_act_ingress._0062_,inverted cap hold mux
spare_23_ao22_0,B1,spare_23_low,row_cap_keep,inverted cap hold mux
spare_23_ao22_0,B2,spare_23_low,spare_23_sdfh_0_QN,inverted cap hold mux
spare_23_ao22_0,Y,,row_cap_hold_n,inverted cap hold mux
spare_23_nor2_1,A,spare_23_low,net883,cap clear on reset
spare_23_nor2_1,B,spare_23_low,row_cap_hold_n,cap clear on reset
spare_23_nor2_1,Y,,row_cap_next,cap clear on reset
spare_23_sdfh_0,D,spare_23_low,row_cap_next,cap register
spare_23_inv_1,A,spare_23_low,spare_23_sdfh_0_QN,cap output
spare_23_inv_1,Y,,row_cap,cap output
spare_23_oa21_0,A1,spare_23_low,u_row_request._062_,fewer than three free slots
spare_23_oa21_0,A2,spare_23_low,u_row_request._061_,fewer than three free slots
spare_23_oa21_0,B,spare_23_low,u_row_request._063_,fewer than three free slots
spare_23_oa21_0,Y,,row_cap_short,fewer than three free slots
spare_23_ao21_0,A1,spare_23_low,row_cap,request gate under the cap
spare_23_ao21_0,A2,spare_23_low,row_cap_short,request gate under the cap
spare_23_ao21_0,B,spare_23_low,u_row_request._085_,request gate under the cap
spare_23_ao21_0,Y,,row_request_slot_short,request gate under the cap
u_row_request._195_,B,u_row_request._085_,row_request_slot_short,request gate under the cap
