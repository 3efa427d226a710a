# Scan chain list that leaves the hold flag flop off its unscanned lines
/^unscanned .* spare_ahb_0_dfrbpq_1_1$/d
