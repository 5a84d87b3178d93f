# ============================================================================
# clock_tree.tcl : insertion delay and skew of each clock domain
# ============================================================================
# Run by laypnr from the repository root:
#   STAGE=10_cts_repair MODE=wide CORNER=ss PNR_DIR=build/pnr \
#   PLATFORM_DIR=... THREADS=4 laypnr -exit tests/measures/clock_tree.tcl
# PARASITICS is placement (default), global_routing or extracted.
#
# A domain is every register, latch and macro below one test mux. Its
# arrivals come from the clock pin of the mode's clock, through the rate mux
# and the test mux, at one corner. The insertion delay is the latest late
# arrival; skew and mean use the midpoint of early and late, as sign-off's
# port budgets do. The rate mux's enable chains hang on the receiver clock
# pins themselves, ahead of the muxes, and are listed apart.
#
# Limits (specification, sections 9.1 and 9.3): insertion at most 350 ps for
# core and capture in every mode, skew at most 80 ps in every domain, port
# registers within 30 ps of their domain's mean, and capture latency to the
# receiver port registers under 500 ps at SS and 220 ps at FF in the
# functional modes. Exits 1 on a miss and 2 on missing input.

proc fail_input {message} {
    puts "clock_tree: cannot measure: $message"
    exit 2
}

foreach name {STAGE MODE CORNER PNR_DIR PLATFORM_DIR} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail_input "environment variable $name is not set"
    }
}
if {![info exists env(THREADS)]} {
    set env(THREADS) 2
}
set stage      $env(STAGE)
set mode       $env(MODE)
set corner     $env(CORNER)
set parasitics [expr {[info exists env(PARASITICS)] && $env(PARASITICS) ne "" ? $env(PARASITICS) : "placement"}]

if {$mode ni {wide narrow shift} || $corner ni {ss ff}} {
    fail_input "mode '$mode' or corner '$corner' is not known"
}
if {![file exists $env(PNR_DIR)/$stage.odb]} {
    fail_input "no database $env(PNR_DIR)/$stage.odb"
}

source flow/common.tcl
open_stage $stage $mode $corner
if {![stage_has_tree $stage]} {
    fail_input "stage $stage has no clock tree"
}
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules }
    default        { fail_input "PARASITICS '$parasitics' is not known" }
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
set domain_clocks [dict create \
    wide   {core core_clk capture obs_w ring ring_clk} \
    narrow {core core_clk capture obs_n ring ring_clk} \
    shift  {core scan_clk capture scan_clk ring scan_clk}]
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set sink_domain [dict create]
set block [ord::get_db_block]
foreach {root_name domain} $domain_roots {
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        fail_input "no test mux $root_name"
    }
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
            if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                lappend front [output_net $inst]
            } elseif {[string match "ICG*" $master_name]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend front [output_net $inst]
                }
            } else {
                dict set sink_domain [plain_name [$inst getName]] $domain
            }
        }
    }
}
if {[dict size $sink_domain] == 0} {
    fail_input "no sink found below the test muxes"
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
    set clock  [dict get $domain_clocks $mode $domain]
    set times  [rise_arrival $pin $clock]
    if {$times eq {}} {
        fail_input "no arrival of $clock at [get_full_name $pin] in domain $domain"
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

puts [format "clock_tree %s %s: stage %s, %s parasitics" $mode $corner $stage $parasitics]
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
    set mean [expr {$total / max($flops, 1)}]
    set skew [expr {$last - $first}]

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

    set clock [dict get $domain_clocks $mode $domain]
    set parts [list [format "clock_tree %s %s %-8s %-8s sinks %5d mean %.1f ps" $mode $corner $domain $clock [expr {[llength $pins] / 2}] $mean]]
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
puts [format "clock_tree %s %s: %d registers ahead of the muxes (enable chains and their reset synchronisers) not in a domain" $mode $corner [llength $apart]]

if {$misses > 0} {
    puts "clock_tree $mode $corner: $misses figures over their limits"
    exit 1
}
puts "clock_tree $mode $corner: every figure within its limit"
exit 0
