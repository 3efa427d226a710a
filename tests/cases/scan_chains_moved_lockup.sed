# Chain list with a misplaced lockup latch for the scan flush self-test

# Move the lockup latch of chain 3 one flop down, past the first clk flop
/^lockup 3 157 158 /{
s/ 157 158 / 158 159 /
h
d
}
/^flop 3 *158 /G
