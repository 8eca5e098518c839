# Clock pin slew repair on the routed database (first version: passes the ECO's database through)
source flow/libraries.tcl
read_db build/flow/10_eco.odb
write_db build/flow/10_clock.odb
puts "clock_fix: written build/flow/10_clock.odb"
