# ============================================================================
# clock_tree.tcl : insertion delay and skew of each clock domain
# ============================================================================
# Run by the router from the repository root, one mode and corner a session:
#   STAGE=final SPEF=build/pnr/final.spef MODE=wide CORNER=ss PNR_DIR=build/pnr
#   PLATFORM_DIR=... THREADS=2 ORX_GRADE=1g, then the router's command with
#   this script
# Without SPEF a stage before routing is measured on placement parasitics.
#
# A domain is every register, latch and macro below one test mux, found in
# the netlist. Its clock is the mode's clock pin: each domain's pin gets a
# clock of its own here, in place of the constraints' clocks, so that the
# figures do not depend on how the constraints name the clocks behind the
# rate mux, nor on the grade's core period. The case analysis of the mode
# stays. The insertion delay is the
# latest late arrival; skew and mean use the midpoint of early and late, as
# sign-off's port budgets do. The rate mux's enable chains hang on the
# receiver clock pins ahead of the muxes and are listed apart.
#
# Limits (specification, sections 9.1 and 9.3): insertion at most 350 ps for
# core and capture in every mode, skew at most 80 ps in every domain, port
# registers within 30 ps of their domain's mean, and capture latency to the
# receiver port registers under 500 ps at SS and 220 ps at FF in the
# functional modes. Exits 1 on a miss and 2 when a figure cannot be read.

proc fail_input {message} {
    puts "clock_tree: cannot measure: $message"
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
    if {![stage_has_tree $stage]} {
        fail_input "stage $stage has no clock tree"
    }
}

# One clock a clock pin, at the mode's pins
set domain_pins [dict create \
    wide   {core core_clk capture obs_w_clk ring ring_clk} \
    narrow {core core_clk capture obs_n_clk ring ring_clk} \
    shift  {core scan_clk capture scan_clk ring scan_clk}]

# Generated clocks go first, ahead of their masters.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}
delete_clock [all_clocks]
foreach port [lsort -unique [dict values [dict get $domain_pins $mode]]] {
    create_clock -name $port -period 10000.0 [get_ports $port]
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# ============================================================================
# Limits (ps)
# ============================================================================
set insertion_limit      350.0
set skew_limit           80.0
set port_offset_limit    30.0
set capture_port_latency [dict create ss 500.0 ff 220.0]

set domain_roots {
    u_clkrst.u_test_mux_core core
    u_clkrst.u_test_mux_cap  capture
    u_clkrst.u_test_mux_ring ring
}
set insertion_domains {core capture}

# Ports on each domain's paths, by mode
set functional_ports {
    core    {inputs {coef_ready}                   outputs {coef_valid coef_data[*] coef_index[*] coef_band}}
    capture {inputs {rx_data[*] rx_valid rx_band} outputs {rx_cap_req rx_band_sel rx_gain_step[*]}}
    ring    {inputs {ring_in[*] ring_in_frame}     outputs {ring_out[*] ring_out_frame}}
}

# ============================================================================
# Sinks of each tree
# ============================================================================
# From each test mux down through buffers, inverters and clock gates; every
# other clock input reached is a sink of the domain. Names lose the escapes
# of the database, to match the timer's.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    set iterm [output_iterm $inst]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set sink_domain [dict create]
set tree_drivers [dict create]
set block [ord::get_db_block]
foreach {root_name domain} $domain_roots {
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        fail_input "no test mux $root_name"
    }
    dict set tree_drivers [plain_name "$root_name/[[[output_iterm $root] getMTerm] getName]"] $domain
    set front [list [output_net $root]]
    set visited [dict create]
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set follow 0
            if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                set follow 1
            } elseif {[string match "ICG*" $master_name]} {
                set follow [expr {[[$iterm getMTerm] getName] eq "CLK"}]
            } else {
                dict set sink_domain [plain_name [$inst getName]] $domain
            }
            if {$follow} {
                set output [output_iterm $inst]
                if {$output ne "NULL"} {
                    dict set tree_drivers [plain_name "[$inst getName]/[[$output getMTerm] getName]"] $domain
                    lappend front [$output getNet]
                }
            }
        }
    }
}
if {[dict size $sink_domain] == 0} {
    fail_input "no sink found below the test muxes"
}

# Every net of the trees must carry parasitics; the timer would take a net
# without them as a bare wire of no delay.
if {$spef ne ""} {
    close [file tempfile listing]
    report_parasitic_annotation -report_unannotated > $listing
    set bare {}
    set stream [open $listing]
    foreach line [split [read $stream] "\n"] {
        set pin [string trim $line]
        if {[dict exists $tree_drivers $pin]} {
            lappend bare $pin
        }
    }
    close $stream
    file delete $listing
    if {[llength $bare] > 0} {
        fail_input "[llength $bare] clock tree nets have no parasitics in $spef, the first driven by [lindex $bare 0]"
    }
    set annotated "every one of the [dict size $tree_drivers] tree nets annotated"
} else {
    set annotated "estimated"
}

# ============================================================================
# Arrivals
# ============================================================================
# report_arrival prints "(CLOCK ^) r EARLY:LATE f ..." for the rising
# source edge of each clock that reaches the pin.
proc rise_arrival {pin clock} {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail_input "unparsed arrival at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

set macro_masters [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}

set arrivals [dict create]
set apart {}
set kinds [dict create]
foreach pin [all_registers -clock_pins] {
    set inst_name [get_full_name [$pin instance]]
    if {![dict exists $sink_domain $inst_name]} {
        lappend apart $inst_name
        continue
    }
    set domain [dict get $sink_domain $inst_name]
    set clock  [dict get $domain_pins $mode $domain]
    set times  [rise_arrival $pin $clock]
    if {$times eq {}} {
        fail_input "no arrival from $clock at [get_full_name $pin] in domain $domain"
    }
    lassign $times early late
    dict set arrivals $domain $inst_name [list $early $late [expr {($early + $late) / 2.0}]]
    set cell [get_property [$pin instance] ref_name]
    if {[dict exists $macro_masters $cell]} {
        dict set kinds $inst_name macro
    } elseif {[string match "DLL*" $cell] || [string match "DHL*" $cell]} {
        dict set kinds $inst_name latch
    } else {
        dict set kinds $inst_name flop
    }
}

# Arrival at each test mux output: the path from the clock pin through the
# rate mux and the test mux
set root_arrivals [dict create]
foreach {root_name domain} $domain_roots {
    set clock [dict get $domain_pins $mode $domain]
    set times [rise_arrival [get_pins $root_name/Y] $clock]
    if {$times eq {}} {
        fail_input "no arrival from $clock at $root_name/Y"
    }
    dict set root_arrivals $domain [lindex $times 1]
}

# ============================================================================
# Port registers
# ============================================================================
proc registers_at_inputs {patterns} {
    set names {}
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        return {}
    }
    foreach pin [get_fanout -from $ports -endpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        lappend names [get_full_name [$pin instance]]
    }
    return [lsort -unique $names]
}

proc registers_at_outputs {patterns} {
    set names {}
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        return {}
    }
    foreach pin [get_fanin -to $ports -startpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        lappend names [get_full_name [$pin instance]]
    }
    return [lsort -unique $names]
}

set port_registers [dict create]
foreach {domain ports} $functional_ports {
    set inputs  [dict get $ports inputs]
    set outputs [dict get $ports outputs]
    if {$mode eq "shift"} {
        lappend inputs scan_in*
        lappend outputs scan_out*
    }
    foreach name [concat [registers_at_inputs $inputs] [registers_at_outputs $outputs]] {
        if {[dict exists $sink_domain $name]} {
            dict set port_registers $name 1
        }
    }
}
if {[dict size $port_registers] == 0} {
    fail_input "no register on a port path"
}

# ============================================================================
# Figures against limits
# ============================================================================
set misses 0
proc judge {label value limit} {
    set verdict [expr {$value <= $limit ? "pass" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr ::misses
    }
    return [format "%s %.1f ps (limit %.0f, %s)" $label $value $limit $verdict]
}

puts [format "clock_tree %s %s: database %s, %s parasitics, %s" $mode $corner $pnr_dir/$stage.odb $parasitics $annotated]
set scan_first 1e9
set scan_last  -1e9
foreach domain {core capture ring} {
    if {![dict exists $arrivals $domain]} {
        fail_input "domain $domain has no sink with an arrival"
    }
    set pins [dict get $arrivals $domain]
    set latest  -1e9
    set first   1e9
    set last    -1e9
    set total   0.0
    set flops   0
    foreach {name times} $pins {
        lassign $times early late middle
        set latest [expr {max($latest, $late)}]
        set first  [expr {min($first, $middle)}]
        set last   [expr {max($last, $middle)}]
        if {[dict get $kinds $name] eq "flop"} {
            set total [expr {$total + $middle}]
            incr flops
        }
    }
    if {$flops == 0} {
        fail_input "domain $domain has no flop"
    }
    set mean [expr {$total / $flops}]
    set skew [expr {$last - $first}]
    set scan_first [expr {min($scan_first, $first)}]
    set scan_last  [expr {max($scan_last, $last)}]

    set port_offset 0.0
    set port_latest -1e9
    set port_count  0
    set worst_port  ""
    set macro_offset 0.0
    foreach {name times} $pins {
        lassign $times early late middle
        if {[dict exists $port_registers $name]} {
            incr port_count
            set offset [expr {abs($middle - $mean)}]
            if {$offset >= $port_offset} {
                set port_offset $offset
                set worst_port $name
            }
            set port_latest [expr {max($port_latest, $late)}]
        }
        if {[dict get $kinds $name] eq "macro"} {
            set macro_offset [expr {max($macro_offset, abs($middle - $mean))}]
        }
    }

    set clock [dict get $domain_pins $mode $domain]
    set parts [list [format "clock_tree %s %s %-8s from %-9s sinks %5d root %.1f ps mean %.1f ps" \
        $mode $corner $domain $clock [expr {[llength $pins] / 2}] [dict get $root_arrivals $domain] $mean]]
    if {$domain in $insertion_domains} {
        lappend parts [judge insertion $latest $insertion_limit]
    } else {
        lappend parts [format "insertion %.1f ps (no limit)" $latest]
    }
    lappend parts [judge skew $skew $skew_limit]
    if {$port_count > 0} {
        lappend parts [judge "port registers ($port_count) off the mean" $port_offset $port_offset_limit]
    }
    if {$domain eq "core"} {
        lappend parts [format "macros off the mean %.1f ps" $macro_offset]
    }
    if {$domain eq "capture" && $mode ne "shift" && $port_count > 0} {
        lappend parts [judge "latency to port registers" $port_latest [dict get $capture_port_latency $corner]]
    }
    puts [join $parts ", "]
    if {$port_offset > $port_offset_limit} {
        puts "clock_tree   worst port register: $worst_port"
    }
}

# In shift the three trees share scan_clk, which is one domain: the spread
# of its arrivals over all three trees is held to the skew limit too.
if {$mode eq "shift"} {
    set scan_skew [expr {$scan_last - $scan_first}]
    puts "clock_tree $mode $corner scan_clk over the three trees: [judge skew $scan_skew $skew_limit]"
}
puts [format "clock_tree %s %s: %d registers ahead of the muxes (enable chains and their reset synchronisers) not in a domain" $mode $corner [llength $apart]]

if {$misses > 0} {
    puts "clock_tree $mode $corner: $misses figures over their limits"
    exit 1
}
puts "clock_tree $mode $corner: every figure within its limit"
exit 0
