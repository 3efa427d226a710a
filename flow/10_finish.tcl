# Fill and final views

source [file join [file dirname [info script]] settings.tcl]

load_stage 9_route

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 spacing rule M1.b, so none are placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Count the cells that are not fill
set placed 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        incr fill
    } else {
        incr placed
    }
}
puts [format "finish: %d cells and %d fill cells" $placed $fill]

# Write the database, DEF and netlist
run_hook 10_finish
save_stage 10_finish
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/final_pg.v

# Stream the GDS with the kit's cell and SRAM layouts
set root [file dirname [file dirname [file normalize [info script]]]]
set python [setting PYTHON_EXE python3]
exec $python $root/scripts/gds_merge.py \
    --def $layout_dir/final.def \
    --lef $tech_lef \
    --lef [lindex $cell_lefs 0] \
    --lef [lindex $cell_lefs 1] \
    --gds $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    --gds $kit_dir/sg13g2_sram/gds/$sram_master.gds \
    --top $design \
    --out $layout_dir/final.gds >@ stdout 2>@ stderr
puts "finish: wrote $layout_dir/final.gds"
