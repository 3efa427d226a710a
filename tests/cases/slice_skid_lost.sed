# Lost skid word stand-in

# Load the output register of dpd_stream_slice.sv from upstream even when the skid
# register holds a word, so that the parked word is lost
s/m_data <= skid_valid ? skid_data : s_data;/m_data <= s_data;/
