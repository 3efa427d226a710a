# Wrong routed clock tree for the clock tree check
# Take the trunk rule off one rib, so that its wire counts at default width
/^ *- clk_rib_3_net (/{:a;/;/!{N;ba};s/ + NONDEFAULTRULE clock_trunk//}
