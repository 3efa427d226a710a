# Hold taken mid-window stand-in

# Move the window copy of the hold request in dpd_seq.sv out from behind the settings
# clock gate, so that it follows the core copy in every cycle and not only when a window
# starts
/^            hold <= 1'b0;$/d
/^            hold <= cfg_hold;$/d
/^    \/\/ Count the streamed windows$/i\
    always_ff @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
            hold <= 1'b0;\
        end else begin\
            hold <= cfg_hold;\
        end\
    end\

