# Repeat each read of the derivative's sample store one cycle later, in the same
# bank with the address of that cycle. Applied to a copy of rtl/m4/dpd_sample_store.sv,
# it breaks the rule of the two-cycle read, which the store's assertion, its formal
# property and the locked bench must each catch.
s/bank_read\[bank\] = rd_en \&\& rd_win == 1'(bank);/bank_read[bank] = (rd_en \&\& rd_win == 1'(bank)) || (read_valid_q[0] \&\& read_bank_q[0] == 1'(bank));/
