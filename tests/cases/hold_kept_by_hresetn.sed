# Hold flag kept through hresetn stand-in

# Leave the hold flag in dpd_ahb.sv out of the fabric reset
# Give it a power-on value of 0 instead, because an unknown flag would fail the first
# STATUS read in four states and hide whether the bench checks the fabric reset itself.
s/^    logic        hold_q;$/    logic        hold_q = 1'b0;/
/^            hold_q <= 1'b0;$/d
