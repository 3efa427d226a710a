# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Collect the flops first, since the swap rebuilds each instance
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_map [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
puts "scan: [llength $flops] flops to swap"

# Rebuild each flop as a scan flop under its own name
set swapped {}
foreach inst $flops {
    set name [$inst getName]
    set group [$inst getGroup]
    set scan_master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set links [[$iterm getMTerm] getName] $net
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $links {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $scan_enable_pin] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict incr swapped [$scan_master getName]
}
dict for {master count} $swapped {
    puts "scan: $count x $master"
}

run_hook 2_scan
save_stage 2_scan
