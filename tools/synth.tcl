# ============================================================================
# synth.tcl : gatesyn synthesis of lychee_orx at the SS corner
# ============================================================================
# Run from the repository root:
#   gatesyn tools/synth.tcl OUT=build/synth THREADS=4 PLATFORM=<asap7 dir> DEFINES="ORX_LANES=4"
# DEFINES are the design description's Verilog macros (the lane count among
# them), as sign-off passes them to the benches and proofs.

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set settings [dict create OUT build/synth THREADS 4 PLATFORM "" DEFINES ""]
foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> key value] || ![dict exists $settings $key]} {
        error "synth.tcl: unknown argument '$word'"
    }
    dict set settings $key $value
}
set out      [dict get $settings OUT]
set platform [dict get $settings PLATFORM]
if {$platform eq ""} {
    set platform $env(FLOW_HOME)/platforms/asap7
}
file mkdir $out
set_thread_count [dict get $settings THREADS]

# ----------------------------------------------------------------------------
# Libraries: SS corner, LVT first (it sets the units), then SLVT and RVT
# ----------------------------------------------------------------------------
# The macros' Liberty comes last, since its units differ.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Wire estimates from the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Cells that are barred
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come with the swap after
# the floorplan. The fractional sizes are barred, as on the platform, to keep pins routable.
set_dont_use {*/DFFHQx4_ASAP7_75t_* */DFFLQx4_ASAP7_75t_* */SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options {}
foreach define [dict get $settings DEFINES] {
    lappend rtl_options -define $define
}
read_rtl -top lychee_orx {*}$rtl_options [lsort [glob rtl/*.v]]

# Registers pair by name with the RTL, store its polarity, and stay even
# where they are constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules, so that cells are counted by unit. The clock and reset
# unit is flattened, as the constraints name its kit cells by flat names.
set_keep_hierarchy -in_place {orx_rx_front orx_cdc_fifo orx_cap_writer orx_sequencer orx_aligner orx_basis orx_gram orx_solver orx_ring}

# ----------------------------------------------------------------------------
# Constraints: wide mode
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/wide.sdc

# The receiver port's exclusive group (obs_w against cap_n) is dropped here.
# With it, synthesis missed core_clk by 183 ps by its own estimate, against
# 167 ps to spare without it (same RTL), and the estimate timed the FIFO
# pointer crossing against the clock edges instead of its bound. In wide mode
# the paths that it cuts are no tighter than those from obs_w into cap_w,
# so synthesis loses no constraint. Layout and sign-off keep the group.
unset_clock_groups -logically_exclusive -name receiver_port

# Kit cells that the RTL places (rate mux, test muxes, clock gates) stay.
set placed_cells [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $placed_cells] > 0} {
    set_dont_touch $placed_cells
}
puts "synth.tcl: [llength $placed_cells] kit cells placed by the RTL are kept"

# ----------------------------------------------------------------------------
# Clock gating of register banks
# ----------------------------------------------------------------------------
# One level of gating, only on banks with a load enable on the ungated core
# clock: the SRAM wrappers' read registers and the start-latched settings of
# the aligner and solver. Each enable gets one RVT ICG for its whole bank;
# the tree behind it is the layout's. Everything behind a unit gate, the
# capture and ring domains, synchronisers and crossings are left out, as is
# any bank under 4 bits. The ICGs' SE pins are joined to scan_en by the scan
# swap after the floorplan.
set gated_banks {
    u_cap0_ref0.rdata* u_cap0_ref1.rdata* u_cap0_obs.rdata*
    u_cap1_ref0.rdata* u_cap1_ref1.rdata* u_cap1_obs.rdata*
    u_sums0.rdata* u_sums1.rdata*
    u_aligner/*_latched* u_solver/*_latched*
}
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 128 $gated_banks

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The layout estimate is aimed at 85% of each period. At the full period the
# build leaves paths just at the estimate's edge, and the unbuffered drivers
# of the real layout then cost up to 150 ps; at 85% the worst path keeps
# about 100 ps, for 0.6% more area.
set_layout_estimate -figures {aim 0.85}
synthesize -stages $out/stages

write_netlist -flat -paths $out/lychee_orx.synth.v
write_register_record -flat $out/registers.tsv

report_results > $out/results.txt
stat > $out/cells_by_unit.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
