# Spare list that offers the used hold flag flop as free
# Turn its line of the used cells back into a line of the free list.
/^# used spare_ahb_0_dfrbpq_1_1 /{
s/ [A-Z][A-Z0-9_]*=.*//
s/^# used //
}
