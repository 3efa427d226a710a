# Hold flag loaded only with a message stand-in

# Load the hold flag in dpd_ahb.sv only when the CMD write sends its message, so that a
# write that meets the core's reset in its data phase ends OKAY and loses the request
# (design review DR-23)
s/assign hold_next = (write_complete && cmd_write) ? hold_set : hold_q;/assign hold_next = (write_send \&\& cmd_write) ? hold_set : hold_q;/
