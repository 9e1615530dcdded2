# Synthesis of one level

set level $env(LEVEL)
set out $env(OUT)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $env(THREADS)

# Read the slow corner in three thresholds; the SRAMs come last, since the first file sets the units
foreach vt {R L SL} threshold {RVT LVT SLVT} {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib]
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach ram {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$ram.lib
  read_lef $platform/lef/$ram.lef
}
foreach view [split [string trim $env(BLOCK_LIBS)]] {
  read_liberty $view
}
flow_source $platform/setRC.tcl

# Keep registers as written and in their own polarity, for the equivalence and gate-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Bar the Q-output flop, which has no scan twin, so that every flop maps to DFFHQN
# Scan flops and clock gates come only from the flow and the RTL; the fractional sizes crowd the router.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Price leakage higher than the default, to hold SLVT well under its 28% share of cells. A
# build may set its own price.
set leak_price 0.3
if {[info exists env(SYNTH_LEAK_PRICE)]} {
  set leak_price $env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# Read the design, with hardened blocks as black boxes
set_reset_inputs [split [string trim $env(RESETS)]]
set boxes {}
foreach box [split [string trim $env(BLACKBOXES)]] {
  lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes {*}[split [string trim $env(RTL_FILES)]]
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -stages $out/synth_stages
write_netlist $out/synth.v

# Report
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_results

# Count cells of each threshold
set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]
set total [llength $cells]
foreach suffix {R L SL} {
  set count [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_$suffix"]]
  puts [format "threshold %-2s %6d cells %5.1f%%" $suffix $count [expr {100.0 * $count / max($total, 1)}]]
}
