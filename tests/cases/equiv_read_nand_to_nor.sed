# Placed netlist with one gate swapped, for the equivalence self-test

# Turn the NAND that sets bit 12 of the AHB-Lite read data register into a NOR
s/^ sg13g2_nand2_1 \(\\u_ahb\._407_ \)/ sg13g2_nor2_1 \1/
