u_ctrl.cull$_DFF_PP0_	spare_f031_flop_0
u_ring.stage[29].value[15]$_DFF_P_	spare_r001_flop_1
