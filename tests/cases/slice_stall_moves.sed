# Output moved during a stall stand-in

# Free the output register of dpd_stream_slice.sv also while the source is idle, so that
# a stalled word is replaced or withdrawn before the sink takes it
s/assign out_free = !m_valid || m_ready;/assign out_free = !m_valid || m_ready || !s_valid;/
