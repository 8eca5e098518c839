# Check the ECO's report readers on a known report and on bad ones
# Loads the procedures of flow/scripts/eco_round.tcl without running the round, and reads:
# a check_antennas report with two nets over the ratio, which must give those nets and pins;
# the same report with one unknown line, and with a violation ahead of any pin, each of which must
# stop the reader. Run with tclsh; exits 1 on any miss. An argument names another copy of the
# round script to load.

set script [file join [file dirname [info script]] .. .. flow scripts eco_round.tcl]
if {$argc} {
    set script [lindex $argv 0]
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

set nets [antenna_violations [write_report good $good]]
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
        missing_report ""] {
    if {$name eq "missing_report"} {
        set path /nonexistent/eco_reader.rpt
    } else {
        set path [write_report $name $text]
    }
    if {[catch {antenna_violations $path} message]} {
        puts "PASS: $name stops the reader ($message)"
    } else {
        puts "FAIL: $name was read without an error"
        incr failed
    }
}
exit [expr {$failed ? 1 : 0}]
