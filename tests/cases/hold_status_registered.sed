# Registered hold status stand-in

# Read STATUS bit 4 in dpd_ahb.sv from the flag register instead of its next value, so
# that a read right behind a HOLD or RELEASE write returns the old bit (design review
# DR-24)
s/REG_STATUS: local_word = {27'd0, hold_next, status};/REG_STATUS: local_word = {27'd0, hold_q, status};/
