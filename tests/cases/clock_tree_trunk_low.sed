# Wrong final clock tree for the clock tree check
# Move the longest vertical piece of one rib's trunk, 103 um, from Metal4 down to Metal2
/^ *- clk_rib_3_net (/,/;$/s/NEW Metal4 ( 885600 745080 ) ( \* 951020 )/NEW Metal2 ( 885600 745080 ) ( * 951020 )/
