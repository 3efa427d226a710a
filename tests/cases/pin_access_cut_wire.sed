# Wrong routed top for the pin access test
# Remove the wiring of net s_fb_tvalid and keep its connections, which leaves
# it open.
/^    - s_fb_tvalid (/,/;$/{
/^    - s_fb_tvalid (/!d
s/$/ ;/
}
