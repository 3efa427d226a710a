# Chain list with a wrong length for the scan flush self-test

# Change the last digit of chain 2's length, to 0 or else to 1
/^chain 2 /{
s/\( length [0-9]*\)0 /\1X /
s/\( length [0-9]*\)[1-9] /\10 /
s/X /1 /
}
