# Load the next beat into the slice input while the slice still holds the last one
s/assign beat_load = stream_on \&\& beat_ready \&\& (!beat_valid || slice_ready);/assign beat_load = stream_on \&\& beat_ready;/
