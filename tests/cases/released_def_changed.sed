# Move the die's lower left corner by one unit, so that the released layout's checksum no longer matches
/^DIEAREA/s/( 0 0 )/( 0 1 )/
