# Open the clock gate model's latch while the clock is high instead of low
s/if (!CLK) begin/if (CLK) begin/
