#!/usr/bin/env tclsh
# Proofs of registers without reset

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
set work [file join $root build formal no_reset]

# Copy a module with one reset assignment taken out and the module renamed
proc write_copy {module assignment folder} {
    global root work
    set channel [open [file join $root rtl $module.sv]]
    set text [read $channel]
    close $channel
    set renamed 0
    set removed 0
    set lines {}
    foreach line [split $text "\n"] {
        if {$line eq "module $module ("} {
            set line "module ${module}_no_reset ("
            incr renamed
        }
        if {[string trim $line] eq $assignment} {
            incr removed
            continue
        }
        lappend lines $line
    }
    set text [join $lines "\n"]
    if {$renamed != 1 || $removed != 1} {
        puts "$folder: expected one module line and one '$assignment' in rtl/$module.sv, found $renamed and $removed"
        return 0
    }
    file mkdir [file join $work $folder]
    set channel [open [file join $work $folder ${module}_no_reset.sv] w]
    puts -nonewline $channel $text
    close $channel
    puts "$folder: rtl/$module.sv copied without '$assignment'"
    return 1
}

# Run one SBY task and read how it ended
proc run_task {task} {
    global here work
    set prefix [file join $work run]
    set log [file join $work $task.log]
    file delete -force ${prefix}_$task
    puts "$task: running (log in $log)"
    flush stdout
    set start [clock seconds]
    cd $here
    catch {exec sby -f --prefix $prefix no_reset.sby $task > $log 2>@1}
    set seconds [expr {[clock seconds] - $start}]
    set status ERROR
    set status_file ${prefix}_$task/status
    if {[file exists $status_file]} {
        set channel [open $status_file]
        set status [lindex [read $channel] 0]
        close $channel
    }
    set text ""
    if {[file exists $log]} {
        set channel [open $log]
        set text [read $channel]
        close $channel
    }
    set detail "no result"
    if {[string match "*successful proof by k-induction*" $text]} {
        set detail "proven by k-induction"
    } elseif {[regexp {failed assertion .* step ([0-9]+)} $text -> step]} {
        set detail "counterexample at step $step"
    } elseif {$status eq "PASS"} {
        set detail "no unbounded proof"
    }
    puts "$task: $status ($detail, $seconds s)"
    flush stdout
    return [list $status $detail]
}

file delete -force $work
set failures 0

# Write the copies under proof and the planted ones
if {![write_copy bank_scheduler "older_pair <= '1;" proof]} {
    incr failures
}
if {![write_copy fht16 "oldest_valid <= 1'b0;" proof]} {
    incr failures
}
if {![write_copy bank_scheduler "active <= '0;" planted]} {
    incr failures
}
if {![write_copy fht16 "older_valid <= 1'b0;" planted]} {
    incr failures
}
if {$failures != 0} {
    puts "FAIL"
    exit 1
}

# Prove that the copies under proof give the same outputs
foreach task {scheduler fht} {
    set outcome [run_task $task]
    if {[lindex $outcome 0] ne "PASS" || ![string match "proven*" [lindex $outcome 1]]} {
        puts "$task: no unbounded proof of equal outputs"
        incr failures
    }
}

# Expect a counterexample against each planted copy
foreach task {planted_scheduler planted_fht} {
    set outcome [run_task $task]
    if {[lindex $outcome 0] ne "FAIL" || ![string match "counterexample*" [lindex $outcome 1]]} {
        puts "$task: the planted difference was not found"
        incr failures
    }
}

if {$failures != 0} {
    puts "FAIL"
    exit 1
}
puts "PASS"
