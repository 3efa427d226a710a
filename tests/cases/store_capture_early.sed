# Take the read word into the derivative store's read register one cycle early, on the
# first edge after the macro access. The kit's model already drives the word then, so
# only the port timing moves, which the store unit test must catch against the 2.0 store.
s/\.enable(read_valid_q\[2\])/.enable(read_valid_q[1])/
s/bank_data\[read_bank_q\[2\]\]/bank_data[read_bank_q[1]]/
