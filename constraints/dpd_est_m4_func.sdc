# dpd_est_m4 functional mode

# Read the constraints of the 125 MHz grade
source [file join [file dirname [info script]] dpd_est_func_125.sdc]

# Read each 1024x32 bank over two cycles
# The macro's clock to A_DOUT is about 7.98 ns at slow under the late derate, so
# each store takes the bank output into its read register on the second edge
# after the access. The Liberty arc from A_CLK to A_DOUT has no condition and the
# timer launches A_DOUT at every edge, but the kit's behavioural model and
# datasheet change A_DOUT only on a read or a write-through. The path therefore
# holds only while no bank is read or written in the cycle after its read, which
# the store's assertion checks in every bench run and its formal property proves.
# A read or a write of the bank in that cycle breaks it.
# Synthesis keeps the store levels (u_store_fb/rd_data_q), and the flat layout
# netlist joins them with a dot (u_store_fb.rd_data_q), so both names are tried
# and the counts checked.
set bank_clock_pins [get_pins -quiet {u_store_*/u_bank_*/u_sram/A_CLK u_store_*.u_bank_*.u_sram/A_CLK}]
set read_registers [get_cells -quiet {u_store_*/rd_data_q* u_store_*.rd_data_q*}]
if {[llength $bank_clock_pins] != 4 || [llength $read_registers] != 64} {
    error "dpd_est_m4: found [llength $bank_clock_pins] bank clock pins and [llength $read_registers] read registers, not 4 and 64"
}
set_multicycle_path -setup 2 -from $bank_clock_pins -to $read_registers
# Check hold at the access edge, one cycle before the setup edge moves back
set_multicycle_path -hold 1 -from $bank_clock_pins -to $read_registers
