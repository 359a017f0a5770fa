# Feed the first flip-flop scan data from the end of chain 1 instead of scan_in[0]
0,/\.SCD(scan_in\[0\])/s/\.SCD(scan_in\[0\])/.SCD(scan_out[1])/
