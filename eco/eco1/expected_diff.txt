# Registers whose next state the arrival counter changes
issue_op[183]
issue_op[182]
issue_op[181]
issue_op[180]
issue_op[179]
issue_op[178]
issue_op[177]
issue_op[176]
issue_op[175]
issue_op[174]
issue_op[173]
issue_op[172]
issue_op[171]
issue_op[170]
issue_op[169]
issue_op[168]
pipe_exc_data[119]
pipe_exc_data[118]
pipe_exc_data[117]
pipe_exc_data[116]
pipe_exc_data[115]
pipe_exc_data[114]
pipe_exc_data[113]
pipe_exc_data[112]
pipe_exc_data[111]
pipe_exc_data[110]
pipe_exc_data[109]
pipe_exc_data[108]
pipe_exc_data[107]
pipe_exc_data[106]
pipe_exc_data[105]
pipe_exc_data[104]
