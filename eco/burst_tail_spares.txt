# ---------------------------------------------------------------
# burst_tail_spares.txt : spare cells used by release 2.1
# ---------------------------------------------------------------
# One cell a line. Steps and checks that leave u_spare_* out by name
# take these in as function cells.
u_spare_array0.u_flop0
u_spare_array0.u_nor0
u_spare_array0.u_inv0
u_spare_array1.u_flop0
u_spare_array1.u_nor0
u_spare_array1.u_inv0
u_spare_array2.u_flop0
u_spare_array2.u_nor0
u_spare_array2.u_inv0
u_spare_array3.u_flop0
u_spare_array3.u_nor0
u_spare_array3.u_inv0
