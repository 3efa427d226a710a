# Setting values of a layout step

# Read the record of the step's last run
# A step without a record has not run, so its stamp holds only that fact.
set record [lindex $argv 0]
if {$record eq "" || ![file exists $record]} {
    puts "setting_values: no record $record"
    exit 0
}

# Read the settings as the step does
unset -nocomplain ::env(LAYOUT_READS)
source [file join [file dirname [info script]] .. flow settings.tcl]
puts "settings [join $settings_names { }]"

# Print the value of every setting that the last run read
# A value that names existing files also gets their digests, so a changed kit
# file or netlist reruns the steps that read it.
set channel [open $record]
set lines [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
foreach line $lines {
    if {[llength $line] != 2} {
        puts stderr "setting_values: cannot read line '$line' of $record"
        exit 1
    }
    lassign $line kind name
    switch $kind {
        variable {
            if {![info exists ::$name]} {
                puts "variable $name is gone"
                continue
            }
            if {[array exists ::$name]} {
                set value [lsort -stride 2 [array get ::$name]]
            } else {
                set value [set ::$name]
            }
            puts [list variable $name $value]
            set files [expr {[llength $value] > 0}]
            foreach item $value {
                if {![file isfile $item]} {
                    set files 0
                }
            }
            if {$files} {
                puts [exec sha256sum {*}$value]
            }
        }
        procedure {
            if {[info procs ::$name] eq ""} {
                puts "procedure $name is gone"
                continue
            }
            set arguments {}
            foreach argument [info args ::$name] {
                if {[info default ::$name $argument default]} {
                    lappend arguments [list $argument $default]
                } else {
                    lappend arguments $argument
                }
            }
            puts [list procedure $name $arguments [info body ::$name]]
        }
        environment {
            puts [list environment $name [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]]
        }
        default {
            puts stderr "setting_values: unknown kind '$kind' in $record"
            exit 1
        }
    }
}
