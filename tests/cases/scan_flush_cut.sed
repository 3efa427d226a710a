# Scan chain cut for the scan flush self-test

# Tie the scan input of one flop in the middle of a chain low
/^ sg13g2_sdfrbpq_[12] \\u_store_fwd\.u_bank_1\.din_q\[1\]\$_DFFE_PP_ /,/);$/ s/\.SCD([^)]*)/.SCD(1'b0)/
