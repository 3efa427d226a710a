# Release 2.0 DEF with one cell changed, for the release check's self-test

# Mirror the first filler cell that is placed north
0,/^    - FILLER_.* ) N ;$/s/^\(    - FILLER_.* )\) N ;$/\1 FN ;/
