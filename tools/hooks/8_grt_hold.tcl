# Hold repair limits

# Pad only the ends that miss the hold margin
# Without this option the router's hold repair also pads ends that already meet
# the margin, which adds hold cells that no check asks for.
lappend ::hold_options -hold_missed_only
