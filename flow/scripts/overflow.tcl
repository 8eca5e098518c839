# Global route overflow from the router's own report

# Read the total overflow from the final congestion table in a router log
# Every line from the table's header to its Total line must parse, and the layers' overflows
# must add up to the total. A log without exactly one table is an error, not a zero: the router
# prints the table only with -verbose, and writes no congestion report file in incremental mode.
proc overflow_in_log {text} {
    set lines [split [string map {"\r" ""} $text] "\n"]
    set start [lsearch -all -regexp $lines {^\[INFO GRT-0096\] Final congestion report:$}]
    if {[llength $start] != 1} {
        error "overflow: [llength $start] final congestion reports in the router's output, expected 1"
    }

    set index [lindex $start 0]
    set header {^Layer +Resource +Demand +Usage \(%\) +Max H / Max V / Total Overflow$}
    if {![regexp $header [lindex $lines [incr index]]]} {
        error "overflow: unknown table header: [lindex $lines $index]"
    }
    if {![regexp {^-+$} [lindex $lines [incr index]]]} {
        error "overflow: no rule under the table header: [lindex $lines $index]"
    }

    # Sum the layers up to the closing rule
    set layers 0
    set layer_sum 0
    while {1} {
        incr index
        if {$index >= [llength $lines]} {
            error "overflow: the congestion table has no closing rule"
        }
        set line [lindex $lines $index]
        if {[regexp {^-+$} $line]} {
            break
        }
        set number {([0-9]+)}
        if {![regexp "^(\\S+) +$number +$number +\[0-9.\]+% +$number +/ +$number +/ +$number\$" $line \
                -> layer resource demand horizontal vertical total]} {
            error "overflow: unknown line in the congestion table: $line"
        }
        incr layers
        incr layer_sum $total
    }
    if {$layers == 0} {
        error "overflow: the congestion table lists no layer"
    }

    # Read the total line
    set line [lindex $lines [incr index]]
    if {![regexp {^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +/ +[0-9]+ +/ +([0-9]+)$} $line -> overflow]} {
        error "overflow: unknown total line in the congestion table: $line"
    }
    if {$overflow != $layer_sum} {
        error "overflow: the table's total overflow $overflow differs from its layers' sum $layer_sum"
    }

    # Cross-check the router's congestion warning
    set warned [expr {[lsearch -regexp $lines {^\[WARNING GRT-0115\] }] >= 0}]
    if {$warned && $overflow == 0} {
        error "overflow: the router warned of congestion (GRT-0115) and its table shows no overflow"
    }
    return $overflow
}

# Run a global_route command and return its total overflow
# The command is run as given, with -verbose added where it is missing, and its output is kept in
# the session's log as well.
proc global_route_overflow {command} {
    if {[lindex $command 0] ne "global_route"} {
        error "overflow: not a global_route command: $command"
    }
    if {"-verbose" ni $command} {
        lappend command -verbose
    }
    set text ""
    tee -variable text $command
    return [overflow_in_log $text]
}
