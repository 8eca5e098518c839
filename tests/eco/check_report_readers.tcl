# Check the ECO's report readers on a known report and on bad ones
# Loads the procedures of flow/scripts/eco_round.tcl without running the round, and reads:
# a check_antennas report with two nets over the ratio, which must give those nets and pins;
# the same report with one unknown line, and with a violation ahead of any pin, each of which must
# stop the reader. Then reads router logs with overflow_in_log from flow/scripts/overflow.tcl.
# Run with tclsh; exits 1 on any miss. Arguments name other copies of the round script and of
# the overflow script to load.

set folder [file dirname [info script]]
set script [file join $folder .. .. flow scripts eco_round.tcl]
if {$argc > 0} {
    set script [lindex $argv 0]
}
set overflow_script [file join $folder .. .. flow scripts overflow.tcl]
if {$argc > 1} {
    set overflow_script [lindex $argv 1]
}
set channel [open $script]
set text [read $channel]
close $channel
# Evaluate each top-level proc command, and nothing else
set chunk ""
foreach line [split $text "\n"] {
    append chunk $line "\n"
    if {[info complete $chunk]} {
        if {[regexp {^proc antenna_violations } $chunk]} {
            eval $chunk
        }
        set chunk ""
    }
}
if {[info procs antenna_violations] eq ""} {
    puts "FAIL: no proc antenna_violations in $script"
    exit 1
}

set good {Net: u_lane\[1\].u_mac/_05616_
  Pin:   u_lane\[1\].u_mac/_06058_/A2 (sky130_fd_sc_hd__o21ai_0)
    Layer: mcon
      Partial area ratio:    0.18
      Required ratio:    3.00 (Gate area) 
      Cumulative area ratio:    0.18
      Required ratio:    0.00 (Cumulative area) 

  Pin:   u_lane\[1\].u_mac/_08631_/A1 (sky130_fd_sc_hd__o21ai_0)
    Layer: met2
      Partial area ratio:  684.86
      Required ratio:    0.00 (Gate area) 
      Partial area ratio:  684.86
      Required ratio:  400.00 (Side area) (VIOLATED)
      Cumulative area ratio:  687.41
      Required ratio:    0.00 (Cumulative side area) 


Net: u_bank_5/net493
  Pin:   u_bank_5/u_sram/csb0 (sky130_sram_1kbyte_1rw1r_32x256_8)
    Layer: met4
      Partial area ratio: 23610.13
      Required ratio: 9589.76 (Side area) (VIOLATED)
      Cumulative area ratio: 23956.67
      Required ratio:    0.00 (Cumulative side area) 

}
set failed 0
proc write_report {name text} {
    set path [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_reader_[pid]_$name.rpt]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

set nets [antenna_violations [write_report good $good] 2]
set expected [dict create {u_lane\[1\].u_mac/_05616_} {{u_lane\[1\].u_mac/_08631_/A1}} \
    u_bank_5/net493 {u_bank_5/u_sram/csb0}]
if {$nets ne $expected} {
    puts "FAIL: the known report read as {$nets}, expected {$expected}"
    incr failed
} else {
    puts "PASS: the known report gives 2 nets and their 2 violating pins"
}

foreach {name text} [list \
        unknown_line [string map {"    Layer: met4" "    Layer: met4\nsomething else"} $good] \
        violation_before_pin "Net: n1\n      Required ratio:  400.00 (Side area) (VIOLATED)\n" \
        missing_report "" \
        empty_report "" \
        cut_report [lindex [split $good "\n"] 0]\n] {
    if {$name eq "missing_report"} {
        set path /nonexistent/eco_reader.rpt
    } else {
        set path [write_report $name $text]
    }
    if {[catch {antenna_violations $path 2} message]} {
        puts "PASS: $name stops the reader ($message)"
    } else {
        puts "FAIL: $name was read without an error"
        incr failed
    }
}
# Load the overflow reader
source $overflow_script
if {[info procs overflow_in_log] eq ""} {
    puts "FAIL: no proc overflow_in_log in $overflow_script"
    exit 1
}
proc read_log {name} {
    set channel [open [file join $::folder $name]]
    set text [read $channel]
    close $channel
    return $text
}

# Read known router logs
# global_route_overflow_none.log is the global route stage's first route in flow-8
# (route_global.log). global_route_overflow_congested.log comes from an incremental route
# with -verbose on flow-8's routed database (10_route.odb), after the 4,065 cells in the
# scheduler's area were piled on one point to force congestion.
foreach {name expected} {global_route_overflow_none.log 0 global_route_overflow_congested.log 2037} {
    if {[catch {overflow_in_log [read_log $name]} overflow]} {
        puts "FAIL: $name stops the overflow reader ($overflow)"
        incr failed
    } elseif {$overflow != $expected} {
        puts "FAIL: $name read as overflow $overflow, expected $expected"
        incr failed
    } else {
        puts "PASS: $name gives overflow $overflow"
    }
}

# Read bad router logs
# global_route_overflow_eco_round.log is from flow-8's first ECO round (eco_round_1.log): the
# incremental route without -verbose warned of congestion and printed no table.
set congested [read_log global_route_overflow_congested.log]
set none [read_log global_route_overflow_none.log]
foreach {name text} [list \
        empty_log "" \
        no_table [read_log global_route_overflow_eco_round.log] \
        garbled_layer [string map {"2 / 247 / 938" "2 / 247 / 9 38"} $congested] \
        layer_sum [string map {"2 / 247 / 938" "2 / 247 / 937"} $congested] \
        garbled_total [string map {"392 / 298 / 2037" "392 / 298 /"} $congested] \
        unclosed_table [join [lrange [split $congested "\n"] 0 [lsearch -regexp [split $congested "\n"] {^met4 }]] "\n"] \
        warning_without_overflow "$none\n\[WARNING GRT-0115\] Global routing finished with congestion.\n" \
        two_tables "$none\n$none"] {
    if {[catch {overflow_in_log $text} message]} {
        puts "PASS: $name stops the overflow reader ($message)"
    } else {
        puts "FAIL: $name was read as overflow $message"
        incr failed
    }
}
exit [expr {$failed ? 1 : 0}]
