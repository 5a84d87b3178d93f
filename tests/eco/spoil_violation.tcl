# ============================================================================
# spoil_violation.tcl : deliberate fault, one router violation more
# ============================================================================
# Inserted into a copy of eco/freeze.tcl after its detailed route, so that the
# stage must stop on a violation in the router's report.
set spoilt_report [open $violation_file a]
puts $spoilt_report "  violation type: Short"
close $spoilt_report

