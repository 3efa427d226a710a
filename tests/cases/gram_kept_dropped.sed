# Dropped kept value stand-in

# Let the older kept G of streams 3 and 6 in dpd_gram.sv take the new G, so that the
# value from two passes back is lost and the unit test against the released unit fails
s/older_re_q <= newer_re_q;/older_re_q <= g_re;/
