# Wrong clock tree for the clock tree check
# Move a west tap to the far east corner, so that its registers are clocked late
/^ *- clk_tap_0_south_0 sg13g2_buf_8 /s/( [0-9]* [0-9]* )/( 2000000 1250000 )/
# Take the trunk rule off one rib, so that it is neither ruled nor routed wide
/^ *- clk_rib_3_net (/{:a;/;/!{N;ba};s/ + NONDEFAULTRULE clock_trunk//}
