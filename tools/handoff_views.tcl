# ============================================================================
# handoff_views.tcl : the router's notes on a hand-off timing view
# ============================================================================
# Sourced by flow/handoff/timing_view.tcl through HANDOFF_VIEW_HOOK.

# write_timing_model leaves out every exception with -through or -to and
# says so in one warning (LPN-0006). The lines go beside the view, where the
# model check lists those exceptions.
proc view_notes {output} {
    return [lsearch -all -inline -regexp [split $output "\n"] {LPN-0006}]
}
