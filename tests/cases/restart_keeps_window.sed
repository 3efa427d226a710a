# Restart that keeps windows stand-in

# Keep partly filled and full windows in dpd_capture.sv through a restart
s/if (capture_restart && state_q\[win\] != WIN_OWNED) begin/if (1'b0 \&\& capture_restart) begin/
