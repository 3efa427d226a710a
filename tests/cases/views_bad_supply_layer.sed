# Wrong abstract for the views check
# Put the VDD straps on TopMetal2
/^  PIN VDD$/,/^  END VDD$/s/^      LAYER TopMetal1 ;$/      LAYER TopMetal2 ;/
