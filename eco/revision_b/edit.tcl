# Revision B netlist edit on the base's final database
#
# The edit is made here, in a session that places and routes nothing, so that
# eco/revision_b/prove.py can prove the edited netlist before any layout
# (make eco_proof). It writes:
#   eco_edit.odb   the edited database: new cells placed beside their pins but not
#                  legalized, old routes still on the changed nets
#   eco_edit.nets  the nets that layout.tcl must reroute, one name a line
#   eco_edit.v     the edited netlist, for the proof
#   edit.rpt       every cut, removal and added cell
#
# Environment:
#   ECO_SOURCE_DB     base database, build/flow/11_final.odb by default
#   ECO_EDIT_DIR      output folder, build/eco/revision_b_proof/patch by default
#   ECO_EDIT_VARIANT  "patch" (default) makes the patch's function; "anchor_swapped"
#                     makes a wrong edit, with anchor_first's polarity swapped, which
#                     the proof must reject; "first_grant_only" and "oldest_nets" are
#                     diagnostics that the proof rejects too (see plan.py)
#
# The edit is planned by eco/revision_b/plan.py on the netlist of the source database:
# it finds the nets that carry the first grant and the grants (by simulation against
# the rule), the gates beside them that take the same grant from their drivers'
# inputs, and maps a patch that puts revision B's grants on those nets while
# anchor_first holds. This script cuts those nets behind their drivers, removes the
# side gates and adds the patch's cells. Why the oldest[k] nets are not cut, as the
# flow-8 edit did, is in runs/revision_b_edit.rst.

set source_db build/flow/11_final.odb
if {[info exists ::env(ECO_SOURCE_DB)]} {
    set source_db $::env(ECO_SOURCE_DB)
}
set work build/eco/revision_b_proof/patch
if {[info exists ::env(ECO_EDIT_DIR)]} {
    set work $::env(ECO_EDIT_DIR)
}
set variant patch
if {[info exists ::env(ECO_EDIT_VARIANT)]} {
    set variant $::env(ECO_EDIT_VARIANT)
}
if {$variant ni {patch anchor_swapped first_grant_only oldest_nets}} {
    error "eco: unknown ECO_EDIT_VARIANT $variant (patch, anchor_swapped, first_grant_only or oldest_nets)"
}
file mkdir $work
set_thread_count 1
read_db $source_db
puts "eco: edit of $source_db, variant $variant"
set block [ord::get_db_block]

# Physical-only masters, left out of every netlist written here
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

# Plan the edit on the source's netlist
write_verilog -remove_cells $physical $work/base.v
puts "eco: planning on $work/base.v"
if {[catch {exec python3 eco/revision_b/plan.py --netlist $work/base.v --out $work --variant $variant 2>@1} plan_log]} {
    puts $plan_log
    error "eco: planning failed"
}
puts $plan_log

set report [open $work/edit.rpt w]
puts $report "source $source_db"
puts $report "variant $variant"
set changed_nets {}
set added {}
set anchors {}

# Find a net by its netlist name
# The database keeps the brackets of a name escaped, as in u_scheduler/older\[1\], except on port bits.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc signal_iterms {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Move a net's driver onto a new net, which the patch reads; the patch then drives the net
proc eco_cut {name new_name} {
    set net [find_net $name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "eco: net $name has no driver"
    }
    set new [odb::dbNet_create [ord::get_db_block] $new_name]
    $driver disconnect
    $driver connect $new
    lappend ::anchors [$driver getInst]
    lappend ::changed_nets [$net getName] $new_name
    puts $::report "cut [$net getName] behind [[$driver getInst] getName], which now drives $new_name"
}

# Remove a gate whose output the patch makes
proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend ::changed_nets [[$iterm getNet] getName]
        }
    }
    lappend ::anchors_removed [$inst getLocation]
    puts $::report "remove [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
    lappend ::changed_nets $name
}

# Add a patch cell; it is placed once every cell is in (see below)
proc eco_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        set net [find_net $net_name]
        $iterm connect $net
        lappend ::changed_nets [$net getName]
    }
    lappend ::added $inst
    puts $::report "add $name $master_name $connections"
}

set anchors_removed {}
source $work/plan.tcl

# Place each new cell at the centre of the old cells on its nets, or of the cut drivers
# layout.tcl legalizes the cells named eco_b_* with every other cell locked.
set xs {}
set ys {}
foreach inst $anchors {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [signal_iterms $inst] {
        foreach other [signal_iterms [$iterm getNet]] {
            set cell [$other getInst]
            if {![string match eco_b_* [$cell getName]]} {
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] > 0} {
        set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $centre_x) / 2}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $centre_y) / 2}]
    } else {
        set x $centre_x
        set y $centre_y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] cells added, [llength $anchors_removed] removed, [llength $anchors] nets cut"
puts $report "added [llength $added] removed [llength $anchors_removed] cut [llength $anchors]"
close $report

# Write the edited database, the nets to reroute and the netlist
set names {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [signal_iterms $net]] > 0} {
        lappend names $name
    }
}
set handle [open $work/eco_edit.nets w]
puts $handle [join $names \n]
close $handle
write_db $work/eco_edit.odb
write_verilog -remove_cells $physical $work/eco_edit.v
puts "eco: written $work/eco_edit.odb, eco_edit.nets ([llength $names] nets), eco_edit.v and edit.rpt"
