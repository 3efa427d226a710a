# Pin plan with two neighbouring tap port pins in the wrong order
s/ m_tap_tready / m_tap_swapped /
s/ m_tap_tvalid / m_tap_tready /
s/ m_tap_swapped / m_tap_tvalid /
