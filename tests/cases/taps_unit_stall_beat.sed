# Load the next beat while the sink stalls the current one
s/assign beat_load = stream_on \&\& beat_ready \&\& (!m_tap_tvalid || m_tap_tready);/assign beat_load = stream_on \&\& beat_ready;/
