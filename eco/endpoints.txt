# endpoints whose logic release 1.1 changes: the new flip-flops' data inputs and the
# enable of the best-pair clock gate
desc_port_data_q[40]$_DFF_P_ D
u_desc_fifo.entries_q[0][40]$_DFFE_PP_ D
u_desc_fifo.entries_q[1][40]$_DFFE_PP_ D
u_desc_fifo.entries_q[2][40]$_DFFE_PP_ D
u_desc_fifo.entries_q[3][40]$_DFFE_PP_ D
u_sched.hprep_desc_q[40]$_DFF_P_ D
u_sched.buffer_desc_q[0][36]$_DFFE_PP_ D
u_sched.buffer_desc_q[1][36]$_DFFE_PP_ D
u_sched.unit_same_filter_q$_DFF_P_ D
u_vpass.pred_same_filter$_DFF_P_ D
u_resid.resid_same_filter$_DFF_P_ D
u_hadamard.coef_same_filter$_DFF_P_ D
u_rate.block_same_filter_q$_DFF_P_ D
u_rate.sum_same_filter$_DFF_P_ D
u_cost.hold_same_filter_q$_DFF_P_ D
u_cost.q1_same_filter_q$_DFF_P_ D
u_cost.q2_same_filter_q$_DFF_P_ D
u_cost.u_best_gate.u_icg ENA
