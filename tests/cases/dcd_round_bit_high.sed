s/assign round_bit = scaled\[9\];/assign round_bit = scaled[10];/
