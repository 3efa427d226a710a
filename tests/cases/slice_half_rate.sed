# Half rate stand-in

# Take a word in dpd_stream_slice.sv only while the output register is empty. The copy
# loses no word and keeps s_ready a register output, so only the rate shows.
s/assign s_ready = !skid_valid;/assign s_ready = !skid_valid \&\& !m_valid;/
s/m_valid <= skid_valid || s_valid;/m_valid <= skid_valid || (s_valid \&\& s_ready);/
s/end else if (s_valid && !skid_valid) begin/end else if (s_valid \&\& s_ready) begin/
