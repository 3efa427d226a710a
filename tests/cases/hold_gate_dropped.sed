# Dropped hold gate stand-in

# Let a held window update the taps in dpd_taps.sv
s/sign_apply <= sign_en && apply && !hold;/sign_apply <= sign_en \&\& apply;/
