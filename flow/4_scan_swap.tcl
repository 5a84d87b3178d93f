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
global_connect

set summary [open $report_dir/4_scan_swap.txt w]
puts $summary "flops swapped to scan twins  $swapped"
puts $summary "enable chain flops kept      $kept_plain"
close $summary
puts "scan swap: $swapped flops swapped, $kept_plain kept plain"

save_stage 4_scan_swap
