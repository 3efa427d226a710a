# Floorplan with the feedback tvalid pin back in the middle of its band
# Put s_fb_tvalid at y = 431.76 um, where release 1.2 had it, far from the other
# three capture handshake pins.
/^    - s_fb_tvalid + NET /,/;$/s/FIXED ( \([0-9]*\) [0-9]* ) N ;/FIXED ( \1 431760 ) N ;/
