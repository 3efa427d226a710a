# Hold flag kept through hresetn stand-in

# Leave the hold flag in dpd_ahb.sv of the patched RTL out of the fabric reset
/^            hold_q <= 1'b0;$/d
