# ============================================================================
# timing_view.tcl : Liberty timing view of the routed block
# ============================================================================
# Variables: CORNER (ss or ff), HANDOFF_DIR. Reads final.odb and final.spef,
# writes lychee_orx_<corner>.lib. Run once a corner, each in a session of
# its own: with both corners loaded, the fast view takes the slow corner's
# clock-to-output delays.

source flow/common.tcl

set corner      $env(CORNER)
set handoff_dir $env(HANDOFF_DIR)
set sdc_dir     $handoff_dir/view_sdc
file mkdir $sdc_dir

foreach file [concat [kit_library_files $corner] [macro_library_files]] {
    read_liberty $file
}
read_db $pnr_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints of the view
# ----------------------------------------------------------------------------
# The wide mode's constraints without their set_driving_cell lines: a
# driving cell on the clock ports would be counted into every arc of the
# view, and the chip's own drivers are timed at the chip.
set removed 0
foreach name {clocks wide functional} {
    set source [open constraints/$name.sdc r]
    set lines [split [read $source] "\n"]
    close $source
    set copy [open $sdc_dir/$name.sdc w]
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr removed
            continue
        }
        puts $copy $line
    }
    close $copy
}
if {$removed == 0} {
    error "timing view: no set_driving_cell line found to leave out; the constraints have changed"
}
puts "timing view: $removed set_driving_cell lines left out of the view's constraints"

set ::clock_tree_built 1
read_sdc $sdc_dir/wide.sdc
read_wire_values
read_spef $pnr_dir/final.spef

write_timing_model -library_name lychee_orx_$corner $handoff_dir/lychee_orx_$corner.lib
