# Wrong change plan for the hold netlist
# Name a pin that the cell lacks, an instance that is neither in the netlist nor a
# spare, and a netlist net with a typo that nothing drives
$a\
spare_seq_5_nand2_1_1   C   hold_bad_pin        hold_bad_pin\
u_ahb._9999_            A   hold_bad_instance   hold_bad_instance\
spare_seq_5_nor2_1_1    B   net29               hwdata_3
