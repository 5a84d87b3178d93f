# ============================================================================
# 4_scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================
# Reads 3_pdn.odb, writes 4_scan_swap.odb and .def.
#
# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, with the same
# instance name, clock, data and output. SE joins scan_en. Until the chains
# are stitched after global placement, SI reads the flop's own output, so
# that no input floats and no net is added. Flops with an asynchronous
# reset have no scan twin and stay. The rate mux's enable chains (u_clkrst)
# stay plain: they gate the capture clock and are not scanned.

source flow/common.tcl
open_stage 3_pdn wide

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc swap_flop {inst twin_master} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set clock [net_of $inst CLK]
    set data  [net_of $inst D]
    set out   [net_of $inst QN]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $twin_master $name]
    [$twin findITerm CLK] connect $clock
    [$twin findITerm D]   connect $data
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block "${name}_QN"]
    }
    [$twin findITerm QN] connect $out
    [$twin findITerm SE] connect $::scan_enable
    [$twin findITerm SI] connect $out
}

set swapped 0
set kept_plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> edge size vt]} {
        continue
    }
    if {[string match "u_clkrst.*" [$inst getName]]} {
        incr kept_plain
        continue
    }
    swap_flop $inst [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    incr swapped
}
# ============================================================================
# Test enable of the clock gates that synthesis inferred
# ============================================================================
# Synthesis ties their SE low. Joined to scan_en, they pass the clock in
# shift mode like the RTL's own gates, so that the banks behind them shift.
# A gate's SE that is neither scan_en nor tied low is an error.
set gates_joined 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set tie NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            }
        }
    }
    if {$tie eq "NULL" || ![string match "TIELO*" [[$tie getMaster] getName]]} {
        error "scan swap: SE of clock gate [$inst getName] is neither scan_en nor tied low"
    }
    $se disconnect
    $se connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr gates_joined
}

global_connect

set summary [open $report_dir/4_scan_swap.txt w]
puts $summary "flops swapped to scan twins  $swapped"
puts $summary "enable chain flops kept      $kept_plain"
puts $summary "clock gates joined to scan_en $gates_joined"
close $summary
puts "scan swap: $swapped flops swapped, $kept_plain kept plain, $gates_joined clock gates joined to scan_en"

save_stage 4_scan_swap
