# Slew at every pin of the clock networks, held to the constraints' clock-path limit
# The constraints hold clock paths to a tighter slew than data (set_max_transition -clock_path in
# constraints/chip_eq_common.sdc). OpenSTA's report_check_types applies a clock-path limit only to
# ideal clocks, so once the clocks are propagated it holds the tree to the design-wide limit, and the
# flow's slew repair (flow/scripts/slew_fix.tcl) does not see a tree net over the clock-path one.
# This session walks each clock from its port through buffers, inverters and clock gates to the
# register, gate and SRAM clock pins, and reads the slew at every pin on the way, on an extraction of
# the routes at one corner, or on placement estimates before routing.
# Environment: CLOCK_PATH_DB, the routed database; CLOCK_PATH_CORNER, slow (ss 1.60 V 100 C with the
# maximum RC rules) or typical (tt 1.80 V 25 C with the nominal rules); CLOCK_PATH_OUT, the file
# written, one line a pin: slew in ns, the pin, its net, the net's driving instance. The session
# prints the limit, the count of pins, the worst pins and every pin over the limit, and exits with 1
# when a pin is over it or the network cannot be read.

foreach name {CLOCK_PATH_DB CLOCK_PATH_CORNER CLOCK_PATH_OUT} {
    if {![info exists ::env($name)]} {
        puts "clock_path: FAIL, $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_PATH_CORNER)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch -- $corner {
    slow {
        set library sky130_fd_sc_hd__ss_100C_1v60.lib
        set rules max
    }
    typical {
        set library sky130_fd_sc_hd__tt_025C_1v80.lib
        set rules nom
    }
    default {
        puts "clock_path: FAIL, unknown corner $corner"
        exit 1
    }
}

# The clock-path limit of the constraints
set channel [open constraints/chip_eq_common.sdc]
set limits [regexp -all -inline -line {^set_max_transition -clock_path ([0-9.]+) \[all_clocks\]$} [read $channel]]
close $channel
if {[llength $limits] != 2} {
    puts "clock_path: FAIL, constraints/chip_eq_common.sdc does not set one clock-path slew limit"
    exit 1
}
set limit [lindex $limits 1]

read_liberty $cell_lib_dir/$library
read_liberty build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(CLOCK_PATH_DB)
set ::clock_tree_built 1
read_sdc constraints/chip_eq_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Extract the routes; the timer sees them once read back as SPEF (flow/scripts/clock_fix.tcl)
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# A database before routing is estimated from placement, which the verdict line says.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(CLOCK_PATH_OUT).spef
    read_spef $::env(CLOCK_PATH_OUT).spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# Walk each clock from its port
# A buffer or inverter passes the clock from its input to its output, a clock gate from CLK to GCLK;
# any other pin ends the walk.
proc passes_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {__s?dlclkp_} $name]} {
        return [expr {$pin eq "CLK" ? "GCLK" : ""}]
    }
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
        return ""
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output {X Y} {
            if {[$master findMTerm $output] ne "NULL"} {
                return $output
            }
        }
    }
    return ""
}
set nets {}
foreach port {clk s_axil_aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_path: FAIL, no net on the clock port $port"
        exit 1
    }
    lappend nets [$bterm getNet]
}
set seen [dict create]
set rows {}
set unread {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver port
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            lappend unread $name
            continue
        }
        set slew 0.0
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {![string is double -strict $value]} {
                lappend unread $name
                set slew -1
                break
            }
            set slew [expr {max($slew, $value)}]
        }
        if {$slew >= 0} {
            lappend rows [list $slew $name [$net getName] $driver]
        }
        if {![$iterm isOutputSignal]} {
            set output [passes_clock $iterm]
            if {$output ne ""} {
                set next [[[$iterm getInst] findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
}
if {[llength $unread]} {
    puts "clock_path: FAIL, no slew read at [llength $unread] pins, for example [join [lrange $unread 0 4] {, }]"
    exit 1
}
if {[llength $rows] < 10000} {
    puts "clock_path: FAIL, only [llength $rows] clock pins found"
    exit 1
}

set rows [lsort -real -decreasing -index 0 $rows]
set channel [open $::env(CLOCK_PATH_OUT) w]
foreach row $rows {
    puts $channel [format "%.4f %s %s %s" {*}$row]
}
close $channel
set over [lmap row $rows {expr {[lindex $row 0] > $limit ? $row : [continue]}}]
puts [format "clock_path: %d pins on %d clock nets at the %s corner (%s), worst %.4f ns, %d over the clock-path limit %.3f ns" \
    [llength $rows] [dict size $seen] $corner $parasitics [lindex $rows 0 0] [llength $over] $limit]
foreach row [lrange $rows 0 [expr {max(4, [llength $over] - 1)}]] {
    puts [format "clock_path:   %.4f ns %s on %s from %s" {*}$row]
}
exit [expr {[llength $over] ? 1 : 0}]
