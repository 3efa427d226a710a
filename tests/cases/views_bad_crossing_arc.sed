# Block arcs with a crossing handshake arc beyond its budget, for the model check
# Lengthen the block's late s_fwd_tvalid to s_fb_tready arc to 0.999 ns, beyond the
# 0.95 ns that the port delays leave at 125 MHz and far from the model's arc.
s/^setup s_fwd_tvalid s_fb_tready [0-9.]*$/setup s_fwd_tvalid s_fb_tready 0.9990/
