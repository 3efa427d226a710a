# Wrong abstract for the pin access test
# Set pin s_fb_tvalid 2 um back from the west edge, under the Metal3 obstruction.
# The router takes a wire onto a pin shape that the obstruction covers, but not
# through the obstruction around it, so this pin can only be reached by a short.
/^  PIN s_fb_tvalid$/,/^  END s_fb_tvalid$/s/RECT  0 \([0-9.]*\) 0\.72 \([0-9.]*\) ;/RECT  2 \1 2.72 \2 ;/
