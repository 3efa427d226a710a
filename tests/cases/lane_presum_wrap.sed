# Wrap the lane's pre-sum at 16 bits, which drops the carry of large operands
s/17'(y) + 17'(z)/16'(y + z)/
