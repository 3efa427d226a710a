# Picture of the hold change

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set plan_file $::env(PICTURE_PLAN)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

file delete $png_file

puts "picture: reading $def_file"
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $def_file

# Read the cells and nets of the change
set cells [dict create]
set nets [dict create]
set handle [open $plan_file r]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    lassign $line inst pin net
    dict set cells $inst 1
    dict set nets $net 1
}
close $handle

proc draw_picture {} {
    global cells nets width png_file

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Highlight the nets, then the cells of the change
    foreach name [dict keys $nets] {
        if {[$block findNet $name] eq "NULL"} {
            error "picture: no net $name"
        }
        gui::highlight_net $name 1
    }
    set xs {}
    set ys {}
    foreach name [dict keys $cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no cell $name"
        }
        gui::highlight_inst $name 0
        lassign [$inst getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
    puts "picture: [dict size $nets] nets and [dict size $cells] cells of the change"

    # Label the clusters that the change uses
    set clusters [dict create]
    foreach name [dict keys $cells] {
        if {[regexp {^spare_([a-z]+_[0-9]+)_} $name -> tag]} {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            dict lappend clusters $tag [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    set text_size [expr {round(22 * sqrt($width / 640.0))}]
    # Stagger the labels of neighbouring clusters, which lie a few rows apart
    set row 0
    foreach tag [lsort [dict keys $clusters]] {
        set point [lindex [dict get $clusters $tag] 0]
        set y [expr {[lindex $point 1] + 12 + 22 * ($row % 3)}]
        gui::add_label [expr {[lindex $point 0] - 10}] $y $tag "bottom left" white $text_size
        incr row
    }

    # Frame the change with a margin
    set margin 60.0
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {max(0.0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

    # Hide every layer, so that only the highlighted wires show over the cells
    set options {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend options -display_option [list "Layers/[$layer getName]" false]
        }
    }
    foreach control {"Misc/Instances/Names" "Misc/Instances/Pins" "Misc/Instances/Blockages" "Misc/Scale bar"} {
        lappend options -display_option [list $control false]
    }
    set full_file [file rootname $png_file].full.png
    puts "picture: drawing the area $area"
    save_image -width [expr {2 * $width}] -area $area {*}$options $full_file
    exec convert $full_file -resize ${width}x -modulate 100,180 -dither None -colors 256 -strip PNG8:$png_file
    file delete $full_file
    puts "picture: wrote $png_file"
}

# Run the drawing inside the viewer, which highlights need, with no window
if {[gui::enabled]} {
    draw_picture
} else {
    gui::show draw_picture false
}
