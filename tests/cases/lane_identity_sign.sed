# Add k3 to the real part of the three-product form, where it must be subtracted
s/assign three_re = base_re + k1_wide - k3_wide;/assign three_re = base_re + k1_wide + k3_wide;/
