# Sticky underrun flags and their synchronizers, which firmware reads and clears through the ring.
# Stitching them in would change the chain lengths and order of release 1.1, and so its tester patterns.
u_fifo_a.u_underrun_clear_sync.d$_DFFE_PN0P_
u_fifo_a.u_underrun_clear_sync.q$_DFF_PN0_
u_fifo_a.u_underrun_clear_sync.stage1$_DFF_PN0_
u_fifo_a.underrun$_DFFE_PN0P_
u_fifo_a.underrun_clear_seen$_DFF_PN0_
u_fifo_b.u_underrun_clear_sync.d$_DFFE_PN0P_
u_fifo_b.u_underrun_clear_sync.q$_DFF_PN0_
u_fifo_b.u_underrun_clear_sync.stage1$_DFF_PN0_
u_fifo_b.underrun$_DFFE_PN0P_
u_fifo_b.underrun_clear_seen$_DFF_PN0_
u_ring.gen_underrun_sync[0].u_sync.q$_DFF_PN0_
u_ring.gen_underrun_sync[0].u_sync.stage1$_DFF_PN0_
u_ring.gen_underrun_sync[1].u_sync.q$_DFF_PN0_
u_ring.gen_underrun_sync[1].u_sync.stage1$_DFF_PN0_
