# Synthesis of the renderer at the ASAP7 slow corner, from the repository root

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
    set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# Libraries
# RVT comes first and sets the units (ps, fF). LVT and SLVT are read beside it, and
# the SRAM macros come last because their own views are in ns and pF.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    read_liberty \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
if {[info exists env(SYNTH_MACRO_LIBS)]} {
    read_liberty {*}$env(SYNTH_MACRO_LIBS)
} else {
    read_liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib
}

# Cells
# The kit's barred sizes stay barred. DFFHQx4 has no scan twin, so every flop must be
# a DFFHQN that scan insertion can swap for an SDFH. Scan flops and clock gates come
# only from the RTL and the scan step, and the design has no latch, no falling edge
# and no asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SLVT counts as larger than it is, so that it is chosen only on paths that need it
set_layout_estimate -figures {leak_price 0.1}

# Registers
# Every register of the RTL keeps its own flop, its name and its polarity. Equal and
# constant registers (the stall and reset replicas among them) are not joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top renderer {*}$sources
set_keep_hierarchy -all -across -min_size 200
link_design

read_sdc -read_dir /opt/signoff $sdc_file

# Clock structure
# An always-open gate would be removed without dont_touch, and the floorplan and
# clock tree find the gates and the clock mux by their names.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical {*u_clock_mux.u_select *u_clock_mux.u_mux}]

# Respin B0 provisions
# The credit-compare net, the clip nets and the reserved status bit stay nets of their
# own, so that the metal-only respin can rewire them through spare cells, and a missing
# one stops the run. credit_low is named by its wire in the top alone: found through the
# hierarchy it also brings the port of stream_output, and dont_touch on both names would
# give each its own copy of the compare.
set respin_nets [get_nets -quiet {credit_low u_stream_output/saturation_flag}]
foreach net [get_nets -quiet -hierarchical *clip] {
    if {[regexp {u_lane[./]clip$} [get_full_name $net]]} {
        lappend respin_nets $net
    }
}
if {[llength $respin_nets] != 6} {
    error "synth.tcl: [llength $respin_nets] of the 6 nets of the respin provisions found"
}
set_dont_touch $respin_nets

# The tie cell of the reserved status bit
set registers [all_registers -cells]
foreach cell [get_cells -quiet -hierarchical *] {
    if {$cell ni $registers && [string match TIE* [get_property $cell ref_name]]} {
        set_dont_touch $cell
    }
}

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_self_check > $out_dir/self_check.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 -digits 1 > $out_dir/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_check_types > $out_dir/electrical.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/renderer.v
