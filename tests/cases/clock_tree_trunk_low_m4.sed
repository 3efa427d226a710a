# Wrong final clock tree of the derivative for the clock tree check
# Move the longest vertical piece of one rib's trunk, 89 um, from Metal4 down to Metal2
/^ *- clk_rib_3_net (/,/;$/s/NEW Metal4 ( 861120 440160 ) ( \* 617820 )/NEW Metal2 ( 861120 440160 ) ( * 617820 )/
