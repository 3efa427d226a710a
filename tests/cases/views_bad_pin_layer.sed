# Wrong abstract for the views check
# Lift m_tap_tlast from Metal3 to TopMetal1 at the same place on the east edge
/^  PIN m_tap_tlast$/,/^  END m_tap_tlast$/s/^      LAYER Metal3 ;$/      LAYER TopMetal1 ;/
