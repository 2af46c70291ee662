g_lane[0].u_lane.ready_valid
g_lane[1].u_lane.ready_valid
g_lane[2].u_lane.ready_valid
u_ctrl.cull
u_ring.out_data[15]
u_ring.stage[29].value[15]
