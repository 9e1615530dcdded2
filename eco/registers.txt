# Registers of ECO 1 whose next state changes, or that are new. Their fan-in cones are copied
# from the resynthesised top into the release 1.0 database. Equivalence of the result with the
# patched RTL shows that no other register changed.

# APB side: the read data and the error of an access to MERGE, and the configuration write's
# wait for the transfer, which now includes MERGE
u_apb_regs.prdata[0]
u_apb_regs.pslverr
u_apb_regs.pready_q
u_apb_regs.cfg_dirty
u_apb_regs.cfg_wait

# New registers: MERGE, its bit of the transfer on each side, and the working copy
u_apb_regs.hit_wins_tie
u_apb_regs.u_cfg_handshake.fwd_hold[49]
u_apb_regs.u_cfg_handshake.dst_fwd_data[49]
u_tile_ctrl.work_hit_wins_tie

# The merge's replace decision
u_merge.s4_replace
