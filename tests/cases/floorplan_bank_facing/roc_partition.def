    - u_buffer.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1920 33780 ) FS ;
