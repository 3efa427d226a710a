# Chain list with a misplaced lockup latch for the scan flush self-test

# Move the lockup latch of chain 3 one flop down, past the first clk flop
/^lockup 3 155 156 /{
s/ 155 156 / 156 157 /
h
d
}
/^flop 3 *156 /G
