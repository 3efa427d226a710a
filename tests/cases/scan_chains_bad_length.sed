# Chain list with a wrong length for the scan flush self-test

# Give chain 2 one flop fewer than it has
/^chain 2 /s/ length 1186 / length 1185 /
