# Synthesis of one level with gatesyn, driven by tools/tools.mk.
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC FILELIST THREADS [PARAM=VALUE ..]
lassign $argv top out sdc filelist threads
set params [lrange $argv 5 end]

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
  foreach vt {LVT SLVT} {
    lappend libs {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# scan twins only: DFFHQx4 has none, and the flow swaps DFFHQN for SDFH
set dont_use {*DFFHQx4* *DFFASRHQN* *DHLx* *DLLx* *SDF* *x1p5_* *xp33_*}

set_thread_count $threads
foreach lib $libs {
  read_liberty -dont_use $dont_use $lib
}

# the port driver of the limits is an RVT buffer, read for its timing alone
read_liberty -dont_use {*_R} [glob $platform/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]

set files {}
foreach line [split [string trim [read [open $filelist]]] "\n"] {
  if {$line ne ""} { lappend files $line }
}
# PARAM=VALUE sets a parameter of the top, BOX=MODULE keeps a hardened block as a box
set options {}
foreach p $params {
  if {[string match BOX=* $p]} {
    lappend options -blackbox [string range $p 4 end]
  } else {
    lappend options -parameter $p
  }
}
read_rtl -top $top {*}$options {*}$files

# registers keep their names and their polarity, for the equivalence and
# sign-off comparisons
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -goal speed -stages $out/stages
report_results
report_cell_usage
write_verilog -noattr $out/synth.v
