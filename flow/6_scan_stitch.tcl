# ============================================================================
# 6_scan_stitch.tcl : scan chains stitched by location
# ============================================================================
# Reads 5_global_place.odb, writes 6_scan_stitch.odb and .def, and the chain
# list reports/6_scan_chains.txt.
#
# Every scan flop joins one of the chains, in the order of a serpentine walk
# over vertical stripes of the die, domain by domain: capture, ring, core.
# The walk is cut into chains of equal length. Where a chain passes from one
# clock tree to the next, a lockup latch on the tree that it leaves holds
# the bit for half a cycle. A synchroniser's first stage is always followed
# by its own second stage, so that it feeds nothing else and no chain ends
# on it. The chains invert at every flop: SDFH has QN only.

source flow/common.tcl
open_stage 5_global_place wide

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count   12
set domain_order  {capture ring core}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Each domain's tree starts at its test mux
set domain_roots {
    u_clkrst.u_test_mux_cap  capture
    u_clkrst.u_test_mux_ring ring
    u_clkrst.u_test_mux_core core
}

# ============================================================================
# Scan flops and their clock domains
# ============================================================================
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walks up the clock net through clock gates and buffers to a test mux
proc domain_of {flop} {
    set net [net_of $flop CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $::domain_roots $name]} {
            return [dict get $::domain_roots $name]
        }
        set master_name [[$inst getMaster] getName]
        if {[string match "ICG*" $master_name]} {
            set net [net_of $inst CLK]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set net [net_of $inst A]
        } else {
            break
        }
    }
    error "scan stitch: the clock of [$flop getName] reaches no test mux"
}

# 1 where the flop's clock passes a clock gate on its way from the test mux
proc behind_gate {flop} {
    set net [net_of $flop CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match "ICG*" $master_name]} {
            return 1
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set net [net_of $inst A]
        } else {
            return 0
        }
    }
    return 0
}

# Clock gate whose branch clocks the flop, or ungated for the domain's own
# tree. The tree is not built yet, so the netlist tells the branch.
proc branch_of {flop} {
    set net [net_of $flop CLK]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match "ICG*" $master_name]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|HB)} $master_name]} {
            break
        }
        set net [net_of $inst A]
    }
    return ungated
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchroniser's first stage and its second stage shift as one unit
proc second_stage_of {name} {
    if {![regexp {^(.*\.stage)1(.*)$} $name -> head tail]} {
        return ""
    }
    set second [[ord::get_db_block] findInst ${head}2${tail}]
    if {$second eq "NULL"} {
        error "scan stitch: synchroniser stage $name has no second stage ${head}2${tail}"
    }
    return $second
}

set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match "SDFL*" $master_name]} {
        error "scan stitch: [$inst getName] is a falling-edge scan flop; the chains are built for rising edges"
    }
    if {[string match "SDFH*" $master_name]} {
        lappend flops $inst
    }
}

set second_stages [dict create]
set units [dict create capture {} ring {} core {}]
foreach flop $flops {
    set second [second_stage_of [$flop getName]]
    if {$second ne ""} {
        if {[string match "SDFH*" [[$second getMaster] getName]] == 0} {
            error "scan stitch: [$flop getName] is scanned but its second stage is not"
        }
        dict set second_stages [$second getName] 1
    }
}
foreach flop $flops {
    if {[dict exists $second_stages [$flop getName]]} {
        continue
    }
    set members [list $flop]
    set second [second_stage_of [$flop getName]]
    if {$second ne ""} {
        lappend members $second
    }
    set domain [domain_of $flop]
    foreach member $members {
        if {[domain_of $member] ne $domain} {
            error "scan stitch: synchroniser [$flop getName] spans two clock domains"
        }
    }
    dict lappend units $domain [concat [centre_of $flop] [list $members]]
}

# ============================================================================
# Serpentine order
# ============================================================================
# Stripes as wide as the die over the chain count, west to east; south to
# north in even stripes and back in odd ones.
set die [$block getDieArea]
set stripe_width [expr {([$die xMax] - [$die xMin]) / $chain_count}]

proc serpentine_key {unit} {
    lassign $unit x y
    set stripe [expr {int($x / $::stripe_width)}]
    set along  [expr {$stripe % 2 == 0 ? $y : -$y}]
    return [list $stripe $along $x]
}

# With ORX_SCAN_BY_BRANCH at 1, each domain's walk takes one clock branch
# after another, in the serpentine order of their centres, so that a chain
# crosses between branches only where one ends. Links between two branches
# carried 486 of release 1.4's hold buffers on 1,892 links, against 99 on
# the 10,264 links within one branch (run hold-margin-01).
set by_branch [expr {[info exists env(ORX_SCAN_BY_BRANCH)] && $env(ORX_SCAN_BY_BRANCH) eq "1"}]

set walk {}
set domain_of_flop [dict create]
foreach domain $domain_order {
    set branch_units [dict create]
    foreach unit [dict get $units $domain] {
        set branch [expr {$by_branch ? [branch_of [lindex $unit 2 0]] : "ungated"}]
        dict lappend branch_units $branch $unit
    }
    set centres {}
    dict for {branch members} $branch_units {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 1}]] / [llength $members]}]
        lappend centres [list {*}[serpentine_key [list $x $y]] $branch]
    }
    set centres [lsort -real -index 2 $centres]
    set centres [lsort -real -index 1 $centres]
    set centres [lsort -integer -index 0 $centres]
    set rank [dict create]
    foreach centre $centres {
        dict set rank [lindex $centre 3] [dict size $rank]
    }
    set keyed {}
    dict for {branch members} $branch_units {
        foreach unit $members {
            lappend keyed [list {*}[serpentine_key $unit] [lindex $unit 2] [dict get $rank $branch]]
        }
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set keyed [lsort -integer -index 4 $keyed]
    foreach entry $keyed {
        foreach member [lindex $entry 3] {
            lappend walk $member
            dict set domain_of_flop [$member getName] $domain
        }
    }
}

# ============================================================================
# Cuts
# ============================================================================
# Chain k takes the walk from cut k to cut k + 1. A cut that would fall
# after a first stage moves one flop on, so that its second stage stays
# with it.
set total [llength $walk]
set cuts [list 0]
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set cut [expr {round(double($chain) * $total / $chain_count)}]
    if {[second_stage_of [[lindex $walk [expr {$cut - 1}]] getName]] ne ""} {
        incr cut
    }
    lappend cuts $cut
}
lappend cuts $total

# ============================================================================
# Ports
# ============================================================================
proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low, through a buffer or straight from a tie cell.
# The tie is replaced by the chain's last output.
proc drive_scan_out {port net} {
    set port_net [port_net $port]
    set driver [driver_of $port_net]
    if {$driver eq "NULL"} {
        error "scan stitch: $port has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } elseif {[string match "TIELO*" $master_name]} {
        set tie_net $port_net
        set bterm [[ord::get_db_block] findBTerm $port]
        $bterm disconnect
        $bterm connect $net
    } else {
        error "scan stitch: $port is driven by $master_name [$inst getName], not by a tie"
    }
    remove_unloaded_tie $tie_net
}

proc remove_unloaded_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set tie NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $tie eq "NULL"} {
        return
    }
    if {![string match "TIE*" [[$tie getMaster] getName]]} {
        error "scan stitch: the scan_out tie net [$net getName] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# ============================================================================
# Stitching
# ============================================================================
proc connect_scan_input {flop net} {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
}

# A latch on the tree that the chain leaves, open while that clock is low.
# It stands by the flop that it follows; detailed placement legalises it.
proc lockup_after {flop chain} {
    set block [ord::get_db_block]
    set name  [format "scan_lockup_%02d_%s" $chain [incr ::lockup_count]]
    set latch [odb::dbInst_create $block $::lockup_master $name]
    set out   [odb::dbNet_create $block ${name}_Q]
    [$latch findITerm D]   connect [net_of $flop QN]
    [$latch findITerm CLK] connect [net_of $flop CLK]
    [$latch findITerm Q]   connect $out
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

set lockup_count 0
set chain_lines {}
set list_lines  {}
# Each chain starts on a flop that no clock gate drives. The scan_in budget
# counts from the tree's mean arrival, and a head behind a gate was clocked
# up to 25 ps after it, which left the entry path under 3 ps of hold at FF.
proc head_first {members} {
    set domain [dict get $::domain_of_flop [[lindex $members 0] getName]]
    for {set index 0} {$index < [llength $members]} {incr index} {
        set flop [lindex $members $index]
        set name [$flop getName]
        if {[dict get $::domain_of_flop $name] ne $domain} {
            break
        }
        if {[second_stage_of $name] ne "" || [dict exists $::second_stages $name] || [behind_gate $flop]} {
            continue
        }
        return [linsert [lreplace $members $index $index] 0 $flop]
    }
    return $members
}

set gated_heads 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [head_first [lrange $walk [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]]
    if {[behind_gate [lindex $members 0]]} {
        incr gated_heads
    }
    set net [port_net "scan_in\[$chain\]"]
    set previous ""
    set lockups {}
    set position 0
    lappend list_lines "chain $chain scan_in\[$chain\]"
    foreach flop $members {
        set domain [dict get $domain_of_flop [$flop getName]]
        if {$previous ne "" && $domain ne [dict get $domain_of_flop [$previous getName]]} {
            set latch [lockup_after $previous $chain]
            set net [net_of $latch Q]
            lappend lockups [$latch getName]
            lappend list_lines "  lockup [$latch getName] [dict get $domain_of_flop [$previous getName]]"
        }
        connect_scan_input $flop $net
        lappend list_lines [format "  %5d %-8s %s" $position $domain [$flop getName]]
        set net [net_of $flop QN]
        set previous $flop
        incr position
    }
    drive_scan_out "scan_out\[$chain\]" $net
    lappend list_lines "chain $chain scan_out\[$chain\]"
    set last_name [[lindex $members end] getName]
    if {[second_stage_of $last_name] ne ""} {
        error "scan stitch: chain $chain ends on the synchroniser's first stage $last_name"
    }
    lappend chain_lines [format "%5d %6d %7d %-10s %s" $chain [llength $members] [llength $lockups] \
        [join [lsort -unique [lmap flop $members {dict get $domain_of_flop [$flop getName]}]] ,] $last_name]
}
global_connect

# ============================================================================
# Report
# ============================================================================
set lengths [lmap line $chain_lines {lindex $line 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]

set report [open $report_dir/6_scan_chains.txt w]
puts $report "# Written by flow/6_scan_stitch.tcl"
puts $report [format "chains %d flops %d lockups %d shortest %d longest %d spread %.2f %%" \
    $chain_count $total $lockup_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
foreach domain $domain_order {
    puts $report [format "domain %-8s flops %d" $domain [llength [lmap flop $walk {expr {[dict get $domain_of_flop [$flop getName]] eq $domain ? 1 : [continue]}}]]]
}
set plain_flops [lsort [lmap inst [$block getInsts] {
    expr {[string match "DFF*" [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
puts $report "flops left out of the chains (no scan twin or the rate mux's enable chains): [llength $plain_flops]"
foreach name $plain_flops {
    puts $report "  $name"
}
puts $report ""
puts $report "chain length lockups domains    last flop"
foreach line $chain_lines {
    puts $report $line
}
puts $report ""
puts $report "# Order from scan_in to scan_out: position, clock domain, flop"
foreach line $list_lines {
    puts $report $line
}
close $report
puts "scan stitch: $chain_count chains of $shortest to $longest flops, $lockup_count lockup latches, $gated_heads heads behind a clock gate"

save_stage 6_scan_stitch
