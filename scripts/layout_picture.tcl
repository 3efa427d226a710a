# Layout picture

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

# Remove the old picture, so that a failed run leaves none behind
file delete $png_file

# Read the kit views and the layout
puts "picture: reading $def_file"
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Read the SRAM of the part, eight banks of 512 words or four of 1024
set sram_master [expr {[info exists ::env(PICTURE_SRAM)] ? $::env(PICTURE_SRAM) : "RM_IHPSG13_1P_512x32_c2_bm_bist"}]
set bank_count [expr {[string match *_1024x32_* $sram_master] ? 4 : 8}]
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
read_def $def_file

# Give each unit a highlight group and a legend colour
# The viewer's group colours are fixed, so the legend repeats them. The darker
# groups are left out, because their fill hardly shows on the grey of the fill cells.
set units {
    capture   4  #ff0000 "capture"
    store     7  #0000ff "sample stores"
    basis     1  #ffff00 "basis generator"
    gram      2  #00ffff "projection unit"
    dcd       0  #00ff00 "solver"
    taps      8  #ffa500 "tap unit"
    lane      3  #ff00ff "MAC lane"
    seq       12 #ffc0cb "sequencer"
    fabric    13 #8b4513 "fabric side, CDC"
    glue      9  #800080 "glue logic"
    layout    {} #808080 "added in layout"
    spare     {} #ffffff "spare cells"
}

# Find the unit of a standard cell from its name
# Tie cells that the layout added carry the name of the cell they feed, so the
# master is checked first.
proc unit_of {inst} {
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return layout
    }
    set path [split [string map {\\ {}} [$inst getName]] .]
    if {[llength $path] == 1} {
        return [expr {[regexp {^_[0-9]+_$} [lindex $path 0]] ? "glue" : "layout"}]
    }
    set top [lindex $path 0]
    switch -glob -- $top {
        u_capture { return capture }
        u_store_fwd - u_store_fb { return store }
        u_ahb - u_cdc_* - u_start_* - u_rst_sync { return fabric }
        u_estimator {}
        default { return {} }
    }
    if {[llength $path] == 2} {
        return glue
    }
    switch -- [lindex $path 1] {
        u_basis { return basis }
        u_gram { return gram }
        {g_lane[0]} { return lane }
        u_dcd { return dcd }
        u_taps { return taps }
        u_seq { return seq }
    }
    return {}
}

proc draw_picture {} {
    global units width png_file

    # Read the die size
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_w [expr {double([$die xMax]) / $dbu}]
    set die_h [expr {double([$die yMax]) / $dbu}]

    # Highlight the cells of each unit
    set group [dict create]
    foreach {unit number colour text} $units {
        dict set group $unit $number
        set count($unit) 0
    }
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend banks $inst
            continue
        }
        set unit [unit_of $inst]
        if {$unit eq ""} {
            error "picture: no unit for cell [$inst getName]"
        }
        incr count($unit)
        if {[dict get $group $unit] ne ""} {
            gui::highlight_inst [$inst getName] [dict get $group $unit]
        }
    }
    # Mark each spare cluster, which is too small to show as cells
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> tag]} {
            lassign [$inst getLocation] x y
            dict lappend clusters $tag [list $x $y]
        }
    }

    # Report the cells of each unit
    foreach {unit number colour text} $units {
        puts [format "picture: %-8s %6d cells" $unit $count($unit)]
        if {$count($unit) == 0} {
            error "picture: no cells found for $unit"
        }
    }

    # Size the text to the picture
    # The image is drawn at twice the width and then scaled down, because at the
    # final size the outlines of the fill cells alias into stripes. Text grows with
    # the square root of the width, so that the legend stays small in a large picture.
    set drawn_width [expr {2 * $width}]
    set margin [expr {$die_w * 0.01}]
    set um_per_px [expr {($die_w + 2 * $margin) / $drawn_width}]
    set text_size [expr {round(26 * sqrt($width / 640.0))}]
    set line [expr {1.8 * $text_size * $um_per_px}]

    # Label the banks
    if {[llength $banks] != $::bank_count} {
        error "picture: expected $::bank_count SRAM banks, found [llength $banks]"
    }
    foreach inst $banks {
        set path [split [string map {\\ {}} [$inst getName]] .]
        if {![regexp {^u_store_(fwd|fb)$} [lindex $path 0] -> stream]
            || ![regexp {^u_bank_([0-3])$} [lindex $path 1] -> index]} {
            error "picture: unexpected SRAM [$inst getName]"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        gui::add_label $x $y "$stream $index" center white [expr {round($text_size * 1.4)}]
    }

    # Mark the spare clusters
    dict for {tag corners} $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap corner $corners {lindex $corner 0}]] / double([llength $corners]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap corner $corners {lindex $corner 1}]] / double([llength $corners]) / $dbu}]
        gui::add_label $x $y "\u2588" center white [expr {round($text_size * 0.6)}]
    }
    puts "picture: [dict size $clusters] spare clusters marked"

    # Draw the legend below the die
    set entries [expr {[llength $units] / 4}]
    set column_w [expr {14 * $text_size * $um_per_px}]
    set columns [expr {min(4, int($die_w / $column_w))}]
    set column_w [expr {$die_w / $columns}]
    set rows [expr {($entries + $columns - 1) / $columns}]
    set legend_h [expr {($rows + 0.5) * $line}]
    set entry 0
    foreach {unit number colour text} $units {
        set x [expr {($entry % $columns) * $column_w}]
        set y [expr {-($entry / $columns + 0.9) * $line}]
        gui::add_label $x $y "\u2588\u2588" "left center" $colour $text_size
        gui::add_label [expr {$x + 2.5 * $text_size * $um_per_px}] $y $text "left center" white $text_size
        incr entry
    }

    # Hide every layer, so that neither the supply grid nor the signal routing covers the cells
    set options {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
    # Hide the cell names and pins and the scale bar
    foreach control {"Misc/Instances/Names" "Misc/Instances/Pins" "Misc/Instances/Blockages" "Misc/Scale bar"} {
        lappend options -display_option [list $control false]
    }

    # Draw the die and the legend
    set area [list [expr {-$margin}] [expr {-$legend_h - $margin}] \
        [expr {$die_w + $margin}] [expr {$die_h + $margin}]]
    set full_file [file rootname $png_file].full.png
    puts "picture: drawing $drawn_width px wide"
    save_image -width $drawn_width -area $area {*}$options $full_file

    # Scale down, raise the saturation and reduce to a palette
    # The viewer draws highlights translucent over the grey cell outlines, which
    # leaves the unit colours pale without the extra saturation.
    puts "picture: writing $png_file, $width px wide"
    exec convert $full_file -resize ${width}x -modulate 100,160 -dither None -colors 256 -strip PNG8:$png_file
    file delete $full_file
}

# Run the drawing inside the viewer, which highlights need, with no window
if {[gui::enabled]} {
    draw_picture
} else {
    gui::show draw_picture false
}
