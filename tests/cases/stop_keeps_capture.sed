# Capture after STOP stand-in

# Leave capture enabled in dpd_seq.sv while the core finishes its window after STOP
/^ *end else if (stop_now) begin$/,/^ *end$/ s/capture_enable <= 1'b0;/capture_enable <= capture_enable;/
