# KEPT READ TERMS
# Each kept net of the patched RTL and the read data flop it is ORed into, bit by bit.
u_regs.outliers_read[*]  u_regs.core_rdata[*]
u_regs.release_read      u_regs.reg_rdata[4]
