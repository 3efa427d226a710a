# Stitch log with the hclk flops on a wrong chain for the scan flush self-test

# Name chain 2 in place of chain 3 for the hclk flops
s/^\(stitch: [0-9]* hclk flops go on chain\) 3$/\1 2/
