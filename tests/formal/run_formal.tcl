#!/usr/bin/env tclsh
# Scheduler equivalence proof

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
set work [file join $root build sched formal]
file mkdir [file join $work planted]

# Run SBY tasks and collect the status of each
proc run_tasks {label tasks} {
    global here work
    set prefix [file join $work $label]
    set log [file join $work $label.log]
    puts "$label: running [join $tasks {, }] (log in $log)"
    flush stdout

    # Clear old results so that a run that cannot start reads as an error
    foreach task $tasks {
        file delete -force ${prefix}_$task
    }

    # Start SBY beside the .sby file, which names its sources relative to it
    cd $here
    catch {exec sby -f -j 4 --prefix $prefix bank_scheduler.sby {*}$tasks > $log 2>@1}
    set result [dict create]
    foreach task $tasks {
        set status ERROR
        set detail "no result"
        set status_file ${prefix}_$task/status
        if {[file exists $status_file]} {
            set channel [open $status_file]
            set status [lindex [read $channel] 0]
            close $channel
        }
        set task_log ${prefix}_$task/logfile.txt
        set text ""
        if {[file exists $task_log]} {
            set channel [open $task_log]
            set text [read $channel]
            close $channel
        }
        if {[string match "*successful proof by k-induction*" $text]} {
            set detail "proven by k-induction"
        } elseif {[regexp {failed assertion .* step ([0-9]+)} $text -> step]} {
            set detail "counterexample at step $step"
        } elseif {$status eq "PASS"} {
            set detail "no induction proof"
        }
        puts "$label: $task $status ($detail)"
        flush stdout
        dict set result $task [list $status $detail]
    }
    return $result
}

# Plant a swapped half order in a copy of the rule
set channel [open [file join $here bank_scheduler_rule.sv]]
set rule [read $channel]
close $channel
set swaps [regsub -all -- {\(half == 0 \|\| !request\[c\]\[0\]\)} $rule {(half == 1 || !request[c][1])} planted]
if {$swaps != 1} {
    puts "planted: expected one half order test in the rule, found $swaps"
    puts "FAIL"
    exit 1
}
set channel [open [file join $work planted bank_scheduler_rule.sv] w]
puts -nonewline $channel $planted
close $channel
puts "planted: rule copy with half 1 ranked before half 0 written"

# Prove the scheduler against the rule
set tasks {carriers order01 order02 order03 order12 order13 order23 grants outputs}
if {"whole" in $argv} {
    lappend tasks whole
}
set failures 0
set proof [run_tasks proof $tasks]
dict for {task outcome} $proof {
    if {$outcome ne {PASS {proven by k-induction}}} {
        puts "proof: $task did not pass an unbounded proof"
        incr failures
    }
}

# Expect a counterexample against the planted rule
set planted_run [run_tasks planted {planted_grants}]
set outcome [dict get $planted_run planted_grants]
if {[lindex $outcome 0] eq "FAIL" && [string match "counterexample*" [lindex $outcome 1]]} {
    puts "planted: difference found ([lindex $outcome 1])"
} else {
    puts "planted: grants task did not find the planted difference"
    incr failures
}

if {$failures != 0} {
    puts "FAIL"
    exit 1
}
puts "PASS"
