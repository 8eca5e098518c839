# Clock skew on a register netlist
#
# usage: tclsh apply_skew.tcl NETLIST_IN NETLIST_OUT

if {[llength $argv] != 2} {
    puts "apply: usage: tclsh apply_skew.tcl NETLIST_IN NETLIST_OUT"
    exit 2
}
lassign $argv netlist_in netlist_out

set leaves 12
set roots {clk core s_axil_aclk lite}

# Hash a name to a stable number
# Names rather than cell numbers are hashed, so a register keeps its leaf when other logic changes.
proc name_hash {text} {
    set value 2166136261
    foreach char [split $text ""] {
        scan $char %c code
        set value [expr {(($value ^ $code) * 16777619) & 0xFFFFFFFF}]
    }
    return $value
}

set file [open $netlist_in r]
set lines [split [read $file] "\n"]
close $file

# Rewrite the cells one at a time
set output {}
set cell {}
set counts [dict create tree 0 gated 0 gate 0 other 0]
set module_found 0
set header_done 0
foreach line $lines {
    if {!$module_found && [regexp {^module chip_eq\(} $line]} {
        set module_found 1
    }

    # Declare the leaves after the port list and drive them at the end
    if {$module_found && !$header_done && [regexp {\);\s*$} $line]} {
        lappend output $line
        foreach {port tree} $roots {
            lappend output "  wire \[[expr {$leaves - 1}]:0\] ${tree}_leaf;"
        }
        set header_done 1
        continue
    }
    if {$header_done && [regexp {^endmodule} $line]} {
        foreach {port tree} $roots {
            lappend output "  skew_tree #(.LEAVES($leaves)) u_${tree}_tree (.root($port), .leaves(${tree}_leaf));"
        }
    }

    if {[llength $cell] == 0 && [regexp {^\s+(skew_flop\w*|sky130_fd_sc_hd__sdlclkp_2)\s} $line]} {
        set cell [list $line]
        continue
    }
    if {[llength $cell] == 0} {
        lappend output $line
        continue
    }
    lappend cell $line
    if {![regexp {^\s+\);\s*$} $line]} {
        continue
    }

    # Find the clock pin and the name to hash
    set text [join $cell "\n"]
    regexp {^\s+(\S+)\s+(.*\S)\s+\($} [lindex $cell 0] -> type instance
    if {$type eq "sky130_fd_sc_hd__sdlclkp_2"} {
        set pin CLK
        set name $instance
    } else {
        set pin C
        if {![regexp {\.Q\(([^\n]*)\),?\n} $text -> name]} {
            puts "apply: FAIL, no output pin on $instance"
            exit 1
        }
    }
    if {![regexp "\\.$pin\\((\[^\\n\]*)\\)" $text -> clock]} {
        puts "apply: FAIL, no clock pin on $instance"
        exit 1
    }
    set clock [string trim $clock]
    set hash [name_hash $name]

    # Put registers and gates on the tree at a hashed leaf
    set tree ""
    foreach {port tree_name} $roots {
        if {$clock eq $port} {
            set tree $tree_name
        }
    }
    if {$tree ne ""} {
        set leaf [expr {$hash % $leaves}]
        regsub "\\.$pin\\($clock\\)" $text ".$pin\(${tree}_leaf\[$leaf\])" text
        if {$type eq "sky130_fd_sc_hd__sdlclkp_2"} {
            dict incr counts gate
        } else {
            dict incr counts tree
        }
    } elseif {$type ne "sky130_fd_sc_hd__sdlclkp_2"} {
        # Give a gated register its own minimum pulse, from 0.03 to 0.12 ns
        set pulse [format %.3f [expr {0.03 + 0.01 * (($hash >> 8) % 10)}]]
        regsub {^(\s+\S+)\s} $text "\\1 #(.MIN_PULSE($pulse)) " text
        dict incr counts gated
    } else {
        dict incr counts other
    }
    lappend output $text
    set cell {}
}

if {!$header_done} {
    puts "apply: FAIL, module chip_eq not found in $netlist_in"
    exit 1
}
if {[dict get $counts other] != 0} {
    puts "apply: FAIL, [dict get $counts other] clock gates are not on a clock port"
    exit 1
}

set file [open $netlist_out w]
puts $file [join $output "\n"]
close $file
puts "apply: [dict get $counts tree] registers and [dict get $counts gate] clock gates spread over $leaves leaves,\
[dict get $counts gated] registers behind the gates"
