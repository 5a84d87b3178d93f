# ============================================================================
# sdc.tcl : stand-alone constraints of one mode at one corner
# ============================================================================
# Variables: ORX_GRADE, MODE, CORNER, HANDOFF_DIR, HANDOFF_NAME, and
# HANDOFF_SDC_DIR in place of <grade> for a spoilt copy. Reads final.def
# and the hand-off parasitics, writes <grade>/<name>_<grade>_<mode>_<corner>.sdc.
# Run by OpenROAD, as sign-off's timing is, so that the port budgets count
# from the register that sign-off refers them to.

source flow/common.tcl

set grade       $env(ORX_GRADE)
set mode        $env(MODE)
set corner      $env(CORNER)
set handoff_dir $env(HANDOFF_DIR)
set view_name   $env(HANDOFF_NAME)
set view        ${view_name}_${grade}_${mode}_$corner
set work_dir    $handoff_dir/work
set sdc_dir     $handoff_dir/$grade
set held_dir    $work_dir
if {[info exists env(HANDOFF_SDC_DIR)] && $env(HANDOFF_SDC_DIR) ne ""} {
    set sdc_dir  $env(HANDOFF_SDC_DIR)
    set held_dir $sdc_dir
}
file mkdir $work_dir $sdc_dir

# The kit's clock gates condition their clock arc on ENA or SE, and the
# timer drops the arc where scan_en is held at 1, so that registers behind
# a gate lose their clock in shift mode. Copies without the condition stand
# in work/liberty and replace the kit's files.
foreach file [concat [kit_library_files $corner] [macro_library_files]] {
    set copy $work_dir/liberty/[file tail $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}
read_views
read_def $pnr_dir/final.def

# Parasitics come first, since the port budgets are placed by the clock
# arrivals that they give; they are read again after the constraints,
# whose port loads a net's reduced model would otherwise miss.
read_spef $work_dir/$view_name.spef
set_operating_conditions -analysis_type on_chip_variation
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $work_dir/$view_name.spef

set core_period [get_property [get_clocks core_clk] period]
set held $held_dir/$view.held.sdc
write_sdc -digits 4 $held

# ----------------------------------------------------------------------------
# Port delays at the pins
# ----------------------------------------------------------------------------
# The committed constraints count the port budgets from the clock arrival
# at one register of the domain, through a reference pin. The integrator's
# copy holds numbers instead: an input delay gains the arrival at that pin
# (late for -max, early for -min), an output delay loses it (early for
# -max, late for -min). The timer also credits an output path with the
# clock reconvergence between its register and the reference register,
# which a number cannot carry, so output budgets here are tighter by that
# amount.
set port_delay {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}

set source [open $held r]
set lines [split [read $source] "\n"]
close $source

set converted 0
set derivations {}
set body {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    if {[string match "*/opt/*" $line]} {
        error "sdc: a line of the held constraints names the install: $line"
    }
    if {![regexp $port_delay $line -> command value head pin tail]} {
        if {[string match "*-reference_pin*" $line]} {
            error "sdc: unconverted reference pin in: $line"
        }
        lappend body $line
        continue
    }
    if {[regexp -- {-clock_fall|-rise|-fall} "$head $tail"]} {
        error "sdc: no rule for an edge option with a reference pin: $line"
    }
    set sides {}
    foreach side {-min -max} {
        if {[regexp -- " ${side}( |\$)" " $head "]} {
            lappend sides $side
        }
    }
    if {$sides eq ""} {
        set sides {-min -max}
        set head "$head __side__"
    }
    set reference [get_pins $pin]
    set late  [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set arrival [expr {$side eq "-max" ? $late : $early}]
            set number  [expr {$value + $arrival}]
        } else {
            set arrival [expr {$side eq "-max" ? $early : $late}]
            set number  [expr {$value - $arrival}]
        }
        set text [string map [list __side__ $side] $head]
        set key [list $command $side $value $pin]
        if {![dict exists $derivations $key]} {
            dict set derivations $key 1
            set edge [expr {$arrival == $late ? "late" : "early"}]
            lappend body [format "# %s %s: %.2f %s %.2f, the %s clock arrival at %s" \
                $command $side $value [expr {$command eq "set_input_delay" ? "+" : "-"}] $arrival $edge $pin]
        }
        lappend body [format "%s %.4f %s %s" $command $number $text $tail]
        incr converted
    }
}

# ----------------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------------
set name $view.sdc
set target [open $sdc_dir/$name w]
puts $target "# [string repeat = 76]"
puts $target "# $name : $view_name constraints, grade $grade, $mode mode, [string toupper $corner]"
puts $target "# [string repeat = 76]"
puts $target "# Generated by flow/handoff/sdc.tcl from constraints/$mode.sdc on the routed"
puts $target "# database. Edit the constraints, never this file. Units: ps and fF."
puts $target [format "# Speed grade %s: core_clk period %.1f ps." $grade $core_period]
puts $target [join $body "\n"]
close $target
puts "sdc: [file tail $sdc_dir]/$name written, core_clk period [format %.1f $core_period] ps, $converted port delays turned into numbers"
