# ============================================================================
# spoil_moved.tcl : deliberate fault, two released fillers swap places
# ============================================================================
# Inserted into a copy of eco/freeze.tcl ahead of its net section, so that the
# stage must stop on start cells that moved. The swap is legal: both are
# two-site fillers of the lowest row.
set spoilt_row $fillers_of([lindex [lsort -integer [array names fillers_of]] 0])
lassign [lsearch -all -inline -index 1 $spoilt_row [expr {2 * $site_width}]] first second
set first_place [[lindex $first 2] getLocation]
[lindex $first 2] setLocation {*}[[lindex $second 2] getLocation]
[lindex $second 2] setLocation {*}$first_place

