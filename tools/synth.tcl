lassign $argv top out threads sdc
set sources [lrange $argv 4 end]

# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

foreach vt {LVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}

# The constraints drive the ports from an RVT buffer, which is read for that
# alone and never placed.
read_liberty -dont_use *_ASAP7_75t_R [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]

read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH
# after the floorplan. The weakest drives are kept out as in the kit's flow.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
if {$top eq "ctr_top"} {
  read_rtl -top $top -blackbox ctr_part {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx2_ASAP7_75t_L

# Paths between registers are built 5% longer than the constraints' derate
# gives, and for 90% of the period, to leave room for what placement and the
# clock tree lose. At the full period the sums of eight squares came out as
# ripple-carry chains.
set_layout_estimate -figures {derate 0.05 aim 0.9}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/electrical.txt

# CELL COUNTS
set counts [open $out/counts.txt w]
foreach {kind pattern} {cells * flops DFF* clock_gates ICG* slvt *_ASAP7_75t_SL macros fakeram*} {
  puts $counts "$top $kind [llength [get_cells -filter "ref_name =~ $pattern" *]]"
}
close $counts

write_reference -findings $out/findings.txt $out/reference.v
write_netlist $out/$top.v
