# Let the order-1 sum move while its beat waits
s/^\(\s*\)if (term == 3'd0 || beat_load) begin/\1if (term == 3'd0 || beat_ready) begin/
