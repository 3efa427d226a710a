# Window counter gate without test enable stand-in

# Tie the test enable of the window counter's clock gate in dpd_seq.sv low, so that
# scan_en no longer opens it and the scan_enable run of the test mode bench fails
/u_gate_count (/,/);/ s/\.test_enable (scan_en)/.test_enable (1'b0)/
