# Late error load stand-in

# Load e0 in dpd_seq.sv one cycle late, so that the proof against the released sequencer fails
s/\.enable      (is_update && (cycle == 6'(READS + 4))),/.enable      (is_update \&\& (cycle == 6'(READS + 5))),/
