# Overwritten skid word stand-in

# Load the skid register of dpd_stream_slice.sv in every cycle, so that a parked word
# takes whatever the source drives next
s/^        end else if (!skid_valid) begin$/        end else begin/
