# supplies of the cells that repair and scan added
global_connect
