# ============================================================================
# 10_cts_repair.tcl : timing repair behind the clock trees
# ============================================================================
# Reads 9_cts.odb, writes 10_cts_repair.odb and .def, and
# reports/10_cts_repair_slack.txt.
#
# The constraints of every mode are read again with the trees built, so
# that clocks propagate and port budgets count from the registers' mean
# arrival. Setup is repaired at SS, hold at SS and FF, in all three modes.

source flow/common.tcl
open_scene_stage 9_cts

estimate_parasitics -placement

# ============================================================================
# Slack of every scene
# ============================================================================
proc report_scene_slack {label} {
    set report [open $::report_dir/10_cts_repair_slack.txt a]
    puts $report "== $label"
    puts $report [format "%-10s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [scene_names] {
        set line [format "%-10s %10.2f %12.2f %10.2f %12.2f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $report $line
        puts "slack 10_cts_repair $label $line"
    }
    close $report
}

close [open $report_dir/10_cts_repair_slack.txt w]
report_scene_slack "after the tree"

# ============================================================================
# Repair
# ============================================================================
# Hold is repaired 10 ps past zero, for the step from estimated wires to
# extracted ones.
set hold_margin 10.0

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $report_dir/10_cts_repair_faults.txt

estimate_parasitics -placement
report_scene_slack "after repair"

save_stage 10_cts_repair
