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

# Keep the shared file apart and inline every other file that a constraints file reads
set shared_names {dpd_est_common}

# Drop the comments that choose a grade, since each hand-off file holds one grade
set grade_comments {
    "# The core clock runs at 118 MHz (8.474 ns) unless the file of a faster grade has set"
    "# ::dpd_core_period before it reads this one (dpd_est_func_125.sdc, 8.000 ns)."
    "# Run the core clock at 8.000 ns; every other constraint is that of the 118 MHz grade"
    "# Read the constraints of the 125 MHz grade"
}

# Rewrite one file, replacing what needs the sign-off helper or its variables
# The core period is the first one set, as Tcl takes it when the file of a grade sets
# it before it reads the file with the default. It goes into create_clock as a number.
proc handoff_lines {source_dir name} {
    global shared_names grade_comments core_period
    set lines [split [string trimright [read_file [file join $source_dir $name.sdc]] \n] \n]
    set output {}
    set read [list $name.sdc]
    set in_default 0
    foreach line [lrange $lines 1 end] {
        if {$in_default} {
            if {[regexp {^    set ::dpd_core_period ([0-9.]+)$} $line -> period]} {
                if {$core_period eq ""} {
                    set core_period $period
                }
            } elseif {$line eq "\}"} {
                set in_default 0
            } else {
                fail "$name.sdc has '$line' where the default core period is set"
            }
            continue
        }
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\w+)\.sdc\]$} $line -> other]
                && $other ni $shared_names} {
            lassign [handoff_lines $source_dir $other] inner inner_read
            while {[lindex $inner 0] eq ""} {
                set inner [lrange $inner 1 end]
            }
            lappend output {*}$inner
            lappend read {*}$inner_read
            continue
        }
        if {[regexp {^set ::dpd_core_period ([0-9.]+)$} $line -> period]} {
            if {$core_period eq ""} {
                set core_period $period
            }
            continue
        }
        if {$line eq "if \{!\[info exists ::dpd_core_period\]\} \{"} {
            set in_default 1
            continue
        }
        if {$line in $grade_comments} {
            continue
        }
        if {[string first {$::dpd_core_period} $line] >= 0} {
            if {$core_period eq ""} {
                fail "$name.sdc uses the core period before any file sets it"
            }
            lappend output [string map [list {$::dpd_core_period} $core_period] $line]
            continue
        }

        # State the port-to-port time of this grade alone
        if {[regexp {^# port-to-port paths get [0-9.]+ - ([0-9.]+) - ([0-9.]+) - ([0-9.]+) = [0-9.]+ ns from the budgets alone at$} \
                $line -> input output_budget uncertainty]} {
            if {$core_period eq ""} {
                fail "$name.sdc budgets the capture streams before any file sets the core period"
            }
            set left [format %.2f [expr {$core_period - $input - $output_budget - $uncertainty}]]
            lappend output "# port-to-port paths get $left ns from the budgets alone, the core period less" \
                "# $input + $output_budget + $uncertainty ns."
            continue
        }
        if {[regexp {^# [0-9]+ MHz, and [0-9.]+ - .* ns at [0-9]+ MHz\.$} $line]} {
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
    if {$in_default} {
        fail "$name.sdc does not close the default core period"
    }
    return [list $output $read]
}

foreach name $names {
    set title [lindex [split [read_file [file join $source_dir $name.sdc]] \n] 0]
    set core_period ""
    lassign [handoff_lines $source_dir $name] lines read
    if {[llength $read] == 1} {
        set header [list "# Written by scripts/handoff_sdc.tcl from $name.sdc and the finished layout's" \
            "# clock arrivals. It reads no file outside this folder."]
    } else {
        set header [list "# Written by scripts/handoff_sdc.tcl from $name.sdc with the files that it reads" \
            "# and the finished layout's clock arrivals. It reads no file outside this folder."]
    }

    # Name the grade in the title of a functional file
    if {$core_period ne "" && ![string match "*MHz*" $title]} {
        append title " at the [expr {round(1000.0 / $core_period)}] MHz grade"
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
    foreach pattern {at_mean_arrival /opt/ SIGNOFF_ {$core_clock} {$fabric_clock} dpd_core_period} {
        if {[string first $pattern $text] >= 0} {
            fail "$name.sdc still holds '$pattern'"
        }
    }

    # Refuse a frequency of another grade
    if {$core_period ne ""} {
        set own [expr {round(1000.0 / $core_period)}]
        foreach {mention frequency} [regexp -all -inline {([0-9]+) MHz} $text] {
            if {$frequency != $own} {
                fail "$name.sdc at $core_period ns still names $mention"
            }
        }
    }
    set target [file join $views_dir $name.sdc]
    set channel [open $target w]
    puts $channel $text
    close $channel
    puts "handoff_sdc: wrote $target"
}
