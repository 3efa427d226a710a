# Measured arc delays that no grade gives, for the model derating
# Lengthen the derated clk to m_tap_tvalid arc of the slow setup model to 9.9 ns,
# far beyond its underated delay times the cell derate.
s/^\(m_tap_tvalid clk rising_edge late rise [0-9.]*\) [0-9.]*$/\1 9.900000/
