# Round the order-1 conversion terms on the bit above the right one
s/conv_carry_re = !stream_re\[k\];/conv_carry_re = !stream_re[k + 1];/
s/conv_carry_im = !stream_im\[k\];/conv_carry_im = !stream_im[k + 1];/
