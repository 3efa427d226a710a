# Take every sign from the first history row of the delay
s/sign_row\[p\] = sign_src\[m + p\];/sign_row[p] = sign_src[m];/
