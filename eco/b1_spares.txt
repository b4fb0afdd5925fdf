spare_u_arbiter_XOR2x1_0
spare_u_arbiter_XOR2x1_1
spare_u_arbiter_XOR2x1_2
spare_u_arbiter_XOR2x1_3
