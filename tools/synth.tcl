# ------------------------------------------------------------------------------
# synth.tcl    Synthesis of orpharion_sga for ASAP7
# ------------------------------------------------------------------------------
# gatesyn tools/synth.tcl DESIGN_JSON SDC OUT_DIR THREADS

lassign $argv design_json sdc_file out_dir threads
if {$threads eq ""} { set threads 4 }
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
file mkdir $out_dir

# ==============================================================================
# RTL list
# ==============================================================================

# design.json is read by pattern because the synthesis Tcl has no json package.
# The top-level "files" list comes first in the file, ahead of the bench.
set handle [open $design_json]
set text [read $handle]
close $handle
if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} { error "no top in $design_json" }
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list]} { error "no files in $design_json" }
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
foreach source $rtl_files {
  if {![file exists $source]} { error "missing RTL file $source" }
}

# ==============================================================================
# Libraries
# ==============================================================================

# LVT first (flops, clock buffers and the time unit), then SLVT and RVT
set families {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
              SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
foreach vt {LVT SLVT RVT} {
  foreach family $families {
    read_liberty $nldm/asap7sc7p5t_[format $family $vt]
  }
}

# Macros last
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib

set_thread_count $threads

# ==============================================================================
# Cells
# ==============================================================================

# Plain flops must map to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan. DFFHQx4 and the rest have no scan twin or an asynchronous pin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set_tie_cells -per_port

# ==============================================================================
# Design rules
# ==============================================================================

# Registers pair by name with the RTL, hold their own polarity, and are neither
# joined nor dropped when constant or equal from reset.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files

# ==============================================================================
# Constraints
# ==============================================================================

read_sdc -read_dir /opt/signoff $sdc_file

# ==============================================================================
# Build
# ==============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results                    > $out_dir/results.txt
report_cell_usage -flat           > $out_dir/cells.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
report_checks -path_count 20      > $out_dir/checks.txt
