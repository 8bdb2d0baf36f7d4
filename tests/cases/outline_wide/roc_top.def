DIEAREA ( 0 0 ) ( 5600160 687960 ) ;
