    - u_partition1 roc_partition + FIXED ( 1473600 90720 ) N ;
