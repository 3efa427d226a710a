# Tree builder limits

# Bound skew and aim the leaf slew
# Without a skew limit the router's tree builder spends skew on timing, and
# without a slew aim it builds to the limit in the constraints.
lappend ::tree_options -max_slew $::clock_slew_aim -max_skew $::clock_skew_aim
