# Load the address register of the derivative's bank wrapper in every cycle that its
# clock gate passes, as if write_en were stuck at 1 in its enable. The macro takes the
# right address at every access, so only the address pins of an idle macro move, which
# the store unit test must catch at the pins.
s/^\( *\)if (write_en | read_en) begin/\1if (1'b1 | read_en) begin/
