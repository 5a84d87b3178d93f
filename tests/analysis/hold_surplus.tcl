# ============================================================================
# hold_surplus.tcl : hold slack with the surplus hold buffers taken out
# ============================================================================
# Run by the router after hold_buffers.tcl and hold_buffers.py, through make
# hold_buffers. The surplus buffers are removed in this session only. Nets
# that the removal joins lose their parasitics and count as wires of no
# delay, so hold reads pessimistically. Exits 2 on a missing input.

proc fail_input {message} {
    puts "hold_surplus: cannot check: $message"
    exit 2
}

foreach name {HOLD_TRACE_BUILD CONSTRAINT_DIR OUT_DIR PLATFORM_DIR THREADS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail_input "environment variable $name is not set"
    }
}
set database $env(HOLD_TRACE_BUILD)/pnr/final.odb
set spef     $env(HOLD_TRACE_BUILD)/pnr/final.spef
set classes  $env(OUT_DIR)/hold_buffers_classes.tsv
foreach file [list $database $spef $classes] {
    if {![file exists $file]} {
        fail_input "no file $file"
    }
}
set env(PNR_DIR) $env(OUT_DIR)

# ============================================================================
# Surplus buffers
# ============================================================================
set stream [open $classes]
set header [split [gets $stream] "\t"]
set column [lsearch -exact $header surplus]
if {[lindex $header 0] ne "buffer" || $column < 0} {
    fail_input "$classes has no buffer and surplus columns"
}
set surplus {}
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
        fail_input "unparsed line in $classes: $line"
    }
    if {[lindex $fields $column] eq "1"} {
        lappend surplus [lindex $fields 0]
    }
}
close $stream
if {[llength $surplus] == 0} {
    fail_input "$classes marks no buffer as surplus"
}

# ============================================================================
# Database, modes and parasitics
# ============================================================================
source flow/common.tcl

foreach corner $all_corners {
    foreach file [kit_library_files $corner] {
        read_liberty $file
    }
}
foreach file [macro_library_files] {
    read_liberty $file
}
read_db $database
foreach mode $all_modes {
    set_mode $mode
}
foreach mode $all_modes {
    foreach corner $all_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [kit_library_files $corner] [macro_library_files]]
    }
}
set clock_tree_built 1
foreach mode $all_modes {
    read_sdc -mode $mode $env(CONSTRAINT_DIR)/$mode.sdc
}
read_wire_values
foreach scene [scene_names] {
    read_spef -corner $scene $spef
}

# ============================================================================
# Slack before and after
# ============================================================================
# Endpoints under the hold margin of the last repair stage, per scene
set hold_margin 8.0

proc report_slack {label} {
    foreach scene [scene_names] {
        set ends [dict create]
        foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 \
                -endpoint_path_count 1 -scenes $scene] {
            dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
        set negative [llength [lmap slack [dict values $ends] {expr {$slack < 0.0 ? 1 : [continue]}}]]
        puts [format "hold_surplus: %-6s %-10s setup %8.2f hold %8.2f, endpoints under %.0f ps %4d, under 0 ps %4d" \
            $label $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
            $::hold_margin [dict size $ends] $negative]
    }
}

report_slack before

# An empty or unmatched list would strip every buffer, the clock trees too,
# so each name must match exactly one cell.
set cells {}
foreach name $surplus {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        fail_input "surplus buffer $name is not one cell of $database"
    }
    lappend cells $cell
}
remove_buffers $cells
puts "hold_surplus: [llength $cells] surplus hold buffers removed in this session"

report_slack after
