# Floorplan drawn too wide for the starting utilization
# Widen every row by a sixth, which widens the core that the rows span
/^ROW /s/ STEP 480 0 ;/ STEP 560 0 ;/
