# ============================================================================
# failing_paths.tcl : every failing setup path of one stage
# ============================================================================
# Variables: STAGE, MODE, CORNER, ORX_GRADE, OUT (report file). One path an
# endpoint, with pins, fanout and slew, for failing_paths.py to class.

source flow/common.tcl

set stage  $env(STAGE)
set mode   $env(MODE)
set corner $env(CORNER)
open_stage $stage $mode $corner
estimate_parasitics -placement

set report [open $env(OUT) w]
puts $report "failing paths: stage $stage, mode $mode, corner $corner, grade $env(ORX_GRADE)"
puts $report "worst setup slack [format %.2f [worst_slack -max]] ps, total [format %.2f [total_negative_slack -max]] ps"
close $report

with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0 \
        -fields {input_pins fanout slew cap} -digits 2
}
set report [open $env(OUT) a]
puts $report $text
puts $report "end of paths"
close $report
puts "failing_paths: written $env(OUT)"
