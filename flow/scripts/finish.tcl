# Final layout

source flow/libraries.tcl
read_db build/flow/10_slew.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
file mkdir build/flow/reports build/flow/logs

# Fill the remaining gaps
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# Check the routes, the supplies and the antennas once more
set drc_report build/flow/reports/finish_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type: } [read $channel]]
close $channel
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file build/flow/reports/finish_antennas.rpt]
puts "finish: $violations routing violations in $drc_report, $antennas antenna violations"

# Write the database, the DEF and the netlists
# They are written ahead of extraction, which drops the router's patches.
write_db build/flow/11_final.odb
write_def build/flow/11_final.def
write_verilog -include_pwr_gnd build/flow/11_final_pg.v
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical build/flow/11_final.v
puts "finish: written build/flow/11_final.odb, .def, .v and _pg.v"

# Extract each corner with its own rules
# The slow corner takes the maximum RC rules and the fast corner the minimum ones.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef build/flow/11_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/11_final_$corner.spef
}
report_stage finish 0 $violations

# Make the KLayout technology for this run
# The LEF paths are absolute, since KLayout resolves relative ones from the DEF's folder and
# drops the vias without an error when they miss. Metal fill goes to the kit's fill layers.
set channel [open $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt]
set technology [read $channel]
close $channel
set lef_files [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    [file normalize build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef]]
set lef_entries [join [lmap lef $lef_files {string cat "<lef-files>" $lef "</lef-files>"}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set fill_map {'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'}
if {![regsub {('via\.pin : 68/58')\)</layer-map>} $technology "\\1;$fill_map)</layer-map>" technology]} {
    error "finish: no place for the fill layers in the layer map of sky130hd.lyt"
}
set channel [open build/flow/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

# Stream the GDS with the cell and SRAM layouts
set cell_gds [list $::env(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds]
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=build/flow/11_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=build/flow/11_final.gds -rd tech_file=build/flow/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& build/flow/logs/finish_gds.log
puts "finish: written build/flow/11_final.gds, log in build/flow/logs/finish_gds.log"

# Draw the layout
exec klayout -zz -rd gds=build/flow/11_final.gds -rd layers=$::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
    -rd image=build/flow/reports/layout_final.png -r flow/scripts/layout_image.py >& build/flow/logs/finish_image.log
puts "finish: written build/flow/reports/layout_final.png"
