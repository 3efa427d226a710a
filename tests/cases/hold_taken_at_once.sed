# Hold taken mid-window stand-in

# Copy the hold request into the window in every cycle in dpd_seq.sv of the patched RTL,
# not only when a window starts
/^    \/\/ Take the hold request with the window$/,/^    end$/ s/if (take) begin/if (1'b1) begin/
