# Extract a routed database at both corners in a session of its own
# Extraction rewrites the router's patches in the session's wires (the detailed router then
# stopped with DRT-1010, non-orthogonal wires, on flow-4's ECO stage), so a stage that goes on to
# route calls this script on a copy of its database. The slow corner takes the maximum RC rules and
# the fast corner the minimum ones.
# Environment: EXTRACT_DB, the database; EXTRACT_PREFIX, the SPEF path without _slow.spef or _fast.spef.

foreach name {EXTRACT_DB EXTRACT_PREFIX} {
    if {![info exists ::env($name)]} {
        error "extract: $name is not set"
    }
}
read_db $::env(EXTRACT_DB)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
puts "extract: written $::env(EXTRACT_PREFIX)_slow.spef and _fast.spef"
