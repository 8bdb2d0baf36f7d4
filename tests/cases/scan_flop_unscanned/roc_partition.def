    - u_capture.capture_high\[49\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 674880 555660 ) N ;
