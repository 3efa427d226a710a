# Swap the output buffers of hrdata[0] and hrdata[1], which an ID read shows at once
s/\.X(hrdata\[0\]))/.X(hrdata_swap_1))/
s/\.X(hrdata\[1\]))/.X(hrdata[0]))/
s/\.X(hrdata_swap_1))/.X(hrdata[1]))/
