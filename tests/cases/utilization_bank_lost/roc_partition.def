    - u_buffer.g_bank\[0\].u_bank.u_macro sg13g2_fill_1 + FIXED ( 1920 33780 ) N ;
