# Placement checksum

set database $::env(CHECKSUM_DB)
read_db $database
set block [ord::get_db_block]

# List every cell with its master, location and orientation, sorted by name
set lines {}
foreach inst [$block getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[llength $lines] < 1000} {
    puts "place_checksum: FAIL, only [llength $lines] cells in $database"
    exit 1
}
set listing $::env(CHECKSUM_LIST)
set channel [open $listing w]
puts $channel [join [lsort -index 0 $lines] \n]
close $channel

# Sum the listing
set sum [lindex [exec sha256sum $listing] 0]
puts "place_checksum: $sum over [llength $lines] cells of $database"
