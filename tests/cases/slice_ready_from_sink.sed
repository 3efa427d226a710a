# Combinational ready stand-in

# Gate s_ready of dpd_stream_slice.sv with m_ready and stop filling the skid register.
# The copy loses no word and keeps the full rate, so only the path from m_ready to
# s_ready shows.
s/assign s_ready = !skid_valid;/assign s_ready = !skid_valid \&\& (!m_valid || m_ready);/
s/end else if (s_valid && !skid_valid) begin/end else if (s_valid \&\& s_ready) begin/
