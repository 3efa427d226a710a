# Wrong derivative abstract for the views check
# Cut two holes into the Metal3 obstruction. The notch at the west edge is the
# shape of pin s_fb_tvalid (0 616.46 0.72 616.66) grown by the 0.21 um clearance,
# which the check allows. The 10 um square at (1000, 600) must fail.
/^  OBS$/,/^  END$/{
/^    LAYER Metal3 ;$/{
n
s/^     RECT  0 0 1961\.76 1236\.06 ;$/     RECT  0 0 0.93 616.25 ;\
     RECT  0 616.87 0.93 1236.06 ;\
     RECT  0.93 0 1000 1236.06 ;\
     RECT  1000 0 1010 600 ;\
     RECT  1000 610 1010 1236.06 ;\
     RECT  1010 0 1961.76 1236.06 ;/
}
}
