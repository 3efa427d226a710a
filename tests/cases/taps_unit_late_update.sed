# Let the bench apply an update in the cycle before stream_start
/Keep the last cycle before stream_start/,/drive_update_inputs(0);/s/drive_update_inputs(0);/drive_update_inputs(1);/
