# ============================================================================
# timing_view.tcl : Liberty timing view of one mode at one corner
# ============================================================================
# Variables: ORX_GRADE, MODE, CORNER, HANDOFF_DIR, HANDOFF_NAME, and
# HANDOFF_VIEW_HOOK, a script of the router's own notes on the view. Reads
# final.odb, the hand-off parasitics and the grade's constraints of the mode
# and corner; writes <grade>/<name>_<grade>_<mode>_<corner>.lib and its
# notes.

source flow/common.tcl

set grade       $env(ORX_GRADE)
set mode        $env(MODE)
set corner      $env(CORNER)
set handoff_dir $env(HANDOFF_DIR)
set view_name   $env(HANDOFF_NAME)
set view        ${view_name}_${grade}_${mode}_$corner
set grade_dir   $handoff_dir/$grade
set work_dir    $handoff_dir/work
file mkdir $work_dir

# Each view is written in a session of its own corner: with both corners
# loaded, the fast view takes the slow corner's clock-to-output delays.
read_libraries $corner
read_db $pnr_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints of the view
# ----------------------------------------------------------------------------
# The view reads the hand-off constraints without their driving cells: a
# driver on a clock port would be counted into every arc of the view, and
# the chip's own drivers are timed at the chip.
set source [open $grade_dir/$view.sdc r]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set removed [expr {[llength $lines] - [llength $kept]}]
if {$removed == 0} {
    error "timing view: no set_driving_cell line found to leave out; the constraints have changed"
}
set view_sdc [open $work_dir/$view.view.sdc w]
puts $view_sdc [join $kept "\n"]
close $view_sdc
puts "timing view: $removed set_driving_cell lines left out of the view's constraints"

read_sdc $work_dir/$view.view.sdc
read_spef $work_dir/$view_name.spef

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
tee -variable written [list write_timing_model -library_name $view $work_dir/$view.full.lib]

# ----------------------------------------------------------------------------
# Receiver port arcs of the other receiver clock
# ----------------------------------------------------------------------------
# Both rate clocks reach the port registers, so the writer gives each rx port
# arcs from both receiver clock pins. In this mode the receivers send and
# take data on the mode's clock alone, as the constraints' exclusive group of
# the receiver clock and the other rate clock states. A view has no internal
# clock to carry that group, and the chip would time the port against the
# other clock's arcs (1.9 ns short in narrow mode), so those arcs are left out.
array set other_receiver_pin {wide obs_n_clk narrow obs_w_clk}
set dropped_pin $other_receiver_pin($mode)

set source [open $work_dir/$view.full.lib r]
set lines [split [read $source] "\n"]
close $source

set kept {}
set port_pin 0
set group {}
set group_depth 0
set dropped 0
set rx_arcs 0
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin_name]} {
        set port_pin [string match rx_* $pin_name]
    }
    if {$group_depth == 0 && $port_pin && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set group [list $line]
        set group_depth 1
        continue
    }
    if {$group_depth > 0} {
        lappend group $line
        incr group_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$group_depth == 0} {
            incr rx_arcs
            if {[regexp "related_pin\\s*:\\s*\"$dropped_pin\"" [join $group "\n"]]} {
                incr dropped
            } else {
                lappend kept {*}$group
            }
        }
        continue
    }
    lappend kept $line
}
if {$group_depth != 0 || $dropped == 0 || $dropped >= $rx_arcs} {
    error "timing view: $dropped of $rx_arcs receiver port arcs on $dropped_pin; the view's format has changed"
}
set target [open $grade_dir/$view.lib w]
puts -nonewline $target [join $kept "\n"]
close $target
puts "timing view: $dropped of $rx_arcs receiver port arcs, those of $dropped_pin, left out"

# The router's warnings on what the view leaves out go beside it.
set notes {}
if {[info exists env(HANDOFF_VIEW_HOOK)] && $env(HANDOFF_VIEW_HOOK) ne ""} {
    source $env(HANDOFF_VIEW_HOOK)
    set notes [view_notes $written]
}
set target [open $grade_dir/$view.notes w]
foreach note $notes {
    puts $target $note
}
close $target
