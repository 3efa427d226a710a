# Wrong derivative abstract for the views check
# Move scan_en from the south edge to the north edge on the same layer
/^  PIN scan_en$/,/^  END scan_en$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 0\.72 ;/RECT  \1 1235.34 \2 1236.06 ;/
