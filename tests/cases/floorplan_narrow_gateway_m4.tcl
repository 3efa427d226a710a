# Derivative settings with a gateway narrower than the plan
set gateway_width 100.0
