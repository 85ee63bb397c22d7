spare,register
spare_23_sdfh_0,u_act_ingress.row_cap
