# registers whose next state C1's RTL changes against C0's, as the equivalence tool names them
u_score.off_valid$_DFF_P_
u_cfg.fifo_entry[0][0]$_DFFE_PP_
u_cfg.fifo_entry[0][1]$_DFFE_PP_
u_cfg.fifo_entry[1][0]$_DFFE_PP_
u_cfg.fifo_entry[1][1]$_DFFE_PP_
u_cfg.fifo_entry[2][0]$_DFFE_PP_
u_cfg.fifo_entry[2][1]$_DFFE_PP_
u_cfg.fifo_entry[3][0]$_DFFE_PP_
u_cfg.fifo_entry[3][1]$_DFFE_PP_
