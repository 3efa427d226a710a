# Torn tap readback stand-in

# Let the Q half of a tap answer in dpd_cdc_read.sv follow the tap until the fabric takes it
s/^\( *\)hold_word_resp <= tap_wait_q\[1\] ? tap_rd_data : {16'd0, count_word};$/&\
\1end else if (hold_word_read[6:5] == 2'd3) begin\
\1    hold_word_resp[47:24] <= tap_rd_data[47:24];/
