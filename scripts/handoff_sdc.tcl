#!/usr/bin/env tclsh
# Hand-off constraints

if {$argc < 2} {
    puts stderr "usage: tclsh scripts/handoff_sdc.tcl CONSTRAINTS_DIR VIEWS_DIR \[NAME ...\]"
    exit 1
}
lassign $argv source_dir views_dir
set names [lrange $argv 2 end]
if {[llength $names] == 0} {
    set names {dpd_est_common dpd_est_func dpd_est_func_125 dpd_est_shift}
}
set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts "handoff_sdc: FAIL $message"
    exit 1
}

# Collect the mean clock arrivals of every corner
set table {}
foreach {role corner} $corners {
    set path [file join $views_dir timing $corner.arrival]
    if {![file readable $path]} {
        fail "$path is missing"
    }
    set arrivals [dict create {*}[read_file $path]]
    if {[lsort [dict keys $arrivals]] ne {clk hclk}} {
        fail "$path gives [dict keys $arrivals], not clk and hclk"
    }
    lappend table "    $role {clk [dict get $arrivals clk] hclk [dict get $arrivals hclk]}"
}

# Rewrite one file, replacing what needs the sign-off helper or its variables
# A file that reads a constraints file outside the hand-off set takes its lines in
# place of the source command, so that the set reads no other grade's file.
proc handoff_lines {source_dir name names} {
    set lines [split [string trimright [read_file [file join $source_dir $name.sdc]] \n] \n]
    set output {}
    set read [list $name.sdc]
    foreach line [lrange $lines 1 end] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\w+)\.sdc\]$} $line -> other]
                && $other ni $names} {
            lassign [handoff_lines $source_dir $other $names] inner inner_read
            while {[lindex $inner 0] eq ""} {
                set inner [lrange $inner 1 end]
            }
            lappend output "# From $other.sdc" {*}$inner
            lappend read {*}$inner_read
            continue
        }
        if {$line eq "source /opt/signoff/sdc.tcl"} {
            continue
        }
        if {[regexp {^set (core|fabric)_clock \[at_mean_arrival (\w+)\]$} $line -> - clock]} {
            lappend output "set ${clock}_arrival \[dict get \$clock_arrival \$corner_role $clock\]"
            continue
        }
        if {[regexp {^set_(input|output)_delay \{\*\}\$(core|fabric)_clock -(max|min) ([0-9.]+) (.+)$} \
                $line -> direction domain bound value ports]} {
            set clock [dict get {core clk fabric hclk} $domain]
            set sign [dict get {input + output -} $direction]
            lappend output "set_${direction}_delay -clock $clock -$bound \[expr {$value $sign \$${clock}_arrival}\] $ports"
            continue
        }
        if {[string match {set corner_role *} $line]} {
            lappend output {set corner_role [expr {[info exists ::dpd_est_corner] ? $::dpd_est_corner : ""}]}
            continue
        }
        if {[string match {*SIGNOFF_ROLE must be*} $line]} {
            lappend output {    error "dpd_est: set dpd_est_corner to slow, typical or fast before reading (got '$corner_role')"}
            continue
        }
        if {$line eq "# Count port budgets from the mean clock arrival at the registers"} {
            lappend output "# Count port budgets from the mean clock arrival at the registers of this corner"
            continue
        }
        lappend output $line
    }
    return [list $output $read]
}

foreach name $names {
    set title [lindex [split [read_file [file join $source_dir $name.sdc]] \n] 0]
    lassign [handoff_lines $source_dir $name $names] lines read
    if {[llength $read] == 1} {
        set header [list "# Written by scripts/handoff_sdc.tcl from $name.sdc and the finished layout's" \
            "# clock arrivals. It reads no file outside this folder."]
    } else {
        set header [list "# Written by scripts/handoff_sdc.tcl from [join $read {, }]" \
            "# and the finished layout's clock arrivals. It reads no file outside this folder."]
    }
    set output [list "$title, hand-off copy" "" {*}$header {*}$lines]

    # State the arrivals where the shared file sets the derates
    if {$name eq "dpd_est_common"} {
        lappend output "" "# Mean clock arrival at the block's registers with the late derate, by corner (ns)" \
            "# These are the latencies that the port budgets assume." \
            "set clock_arrival \{" {*}$table "\}"
    }

    # Refuse anything that still needs this machine or the sign-off variables
    set text [join $output \n]
    foreach pattern {at_mean_arrival /opt/ SIGNOFF_ {$core_clock} {$fabric_clock}} {
        if {[string first $pattern $text] >= 0} {
            fail "$name.sdc still holds '$pattern'"
        }
    }
    set target [file join $views_dir $name.sdc]
    set channel [open $target w]
    puts $channel $text
    close $channel
    puts "handoff_sdc: wrote $target"
}
