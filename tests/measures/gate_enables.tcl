# ============================================================================
# gate_enables.tcl : setup and hold at every clock gate's enable
# ============================================================================
# Run by the router from the repository root, one mode and corner a session,
# with the settings of clock_tree.tcl (STAGE, SPEF, MODE, CORNER, PNR_DIR,
# PLATFORM_DIR, THREADS, ORX_GRADE). The mode's constraints are read as the
# flow reads them, OCV derates and the grade's core period included.
#
# Each ICG's ENA pin has a setup and a hold check against its CLK pin. In
# shift mode SE is held at 1, so the enable has no effect, and the timer
# passes no edge through the gate's enable check; those checks are listed as
# held open. Exits 1 on a negative slack or an enable without a check in a
# functional mode, 2 when the layout or a figure cannot be read.

proc fail_input {message} {
    puts "gate_enables: cannot measure: $message"
    exit 2
}

foreach name {MODE CORNER PNR_DIR PLATFORM_DIR} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail_input "environment variable $name is not set"
    }
}
if {![info exists env(THREADS)]} {
    set env(THREADS) 2
}
set stage  [expr {[info exists env(STAGE)] && $env(STAGE) ne "" ? $env(STAGE) : "final"}]
set mode   $env(MODE)
set corner $env(CORNER)
set spef   [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]

if {$mode ni {wide narrow shift} || $corner ni {ss ff}} {
    fail_input "mode '$mode' or corner '$corner' is not known"
}
if {![file exists $env(PNR_DIR)/$stage.odb]} {
    fail_input "no database $env(PNR_DIR)/$stage.odb"
}
if {$spef ne "" && ![file exists $spef]} {
    fail_input "no parasitics file $spef"
}
if {$stage eq "final" && $spef eq ""} {
    fail_input "the routed database is measured with its extracted parasitics, and SPEF is not set"
}

# ============================================================================
# Database, mode and parasitics
# ============================================================================
source flow/common.tcl
if {$stage eq "final"} {
    read_libraries $corner
    read_db $pnr_dir/final.odb
    set clock_tree_built 1
    read_constraints $mode
} else {
    open_stage $stage $mode $corner
}
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Enable checks
# ============================================================================
proc worst_slack {pin delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
if {[llength $gates] == 0} {
    fail_input "the layout holds no clock gate"
}

set misses 0
set untimed 0
set worst_setup ""
set worst_hold ""
foreach gate [lsort $gates] {
    set pin [get_pins -quiet "[string map {\\ {}} $gate]/ENA"]
    if {$pin eq ""} {
        fail_input "no ENA pin on $gate"
    }
    set setup [worst_slack $pin max]
    set hold  [worst_slack $pin min]
    if {$setup eq "" || $hold eq ""} {
        incr untimed
        if {$mode ne "shift"} {
            puts "gate_enables: MISS: $gate has no enable check in $mode mode"
            incr misses
        }
        continue
    }
    puts [format "gate_enables %s %s %-40s setup %8.2f ps  hold %8.2f ps" $mode $corner $gate $setup $hold]
    if {$setup < 0.0 || $hold < 0.0} {
        puts "gate_enables: MISS: $gate enable slack below zero"
        incr misses
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
}

# The core period is the grade's, as the constraints read it.
set core_period [format %.1f [get_property [get_clocks core_clk] period]]
set timed [expr {[llength $gates] - $untimed}]
if {$timed > 0} {
    puts [format "gate_enables %s %s: %d gates timed, worst setup %.2f ps, worst hold %.2f ps, %d held open by SE, core_clk %s ps" \
        $mode $corner $timed $worst_setup $worst_hold $untimed $core_period]
} else {
    puts "gate_enables $mode $corner: no gate timed, $untimed held open by SE, core_clk $core_period ps"
}
if {$misses > 0} {
    puts "gate_enables $mode $corner: $misses misses"
    exit 1
}
exit 0
