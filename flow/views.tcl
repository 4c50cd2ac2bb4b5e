source [file join [file dirname [info script]] common.tcl]

set view $::env(VDC_VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
set ::env(VDC_MODE) func
suppress_message STA 1212

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# abstract, netlist and constraints
if {$view eq "abstract"} {
  foreach lib [concat $platform(libs,slow) $platform(macro_libs)] {
    read_liberty $lib
  }
  read_constraints 1
  write_sdc -no_timestamp $view_dir/vdc.sdc
  write_verilog $view_dir/vdc.v

  # the routing blockages on the reserved M7 tracks are left out, so the chip sees those tracks open
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  # the default bloats each shape's obstruction. In the first pass the abstract had 2,323
  # M7 obstructions on reserved tracks while the database had no shape on them, taken to be
  # the M7 wires beside the tracks bloated over them, so the shapes are written unbloated
  write_abstract_lef -bloat_factor 0 $view_dir/vdc.lef

  # no M7 shape of the abstract may touch a reserved track
  lassign $platform(reserved_m7) offset pitch width
  set lef [open $view_dir/vdc.lef]
  set layer ""
  set blocked 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer ne "M7" || ![regexp {^\s*RECT\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)} $line -> x0 x1]} continue
    set track [expr {floor(($x0 - $width / 2 - $offset) / $pitch) + 1}]
    if {$offset + $track * $pitch - $width / 2 < $x1 - 1e-6} {
      incr blocked
    }
  }
  close $lef
  if {$blocked} {
    error "$blocked M7 shapes of the abstract lie on reserved tracks"
  }
  puts "abstract: reserved M7 tracks open"
  exit
}

# parasitics and timing model, one corner a session
# several corners in one session give the fast view the slow clock-to-output
foreach lib [concat $platform(libs,$view) $platform(macro_libs)] {
  read_liberty $lib
}
# the kit has one set of extraction rules, so both corners get the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $view_dir/vdc_$view.spef

# write_timing_model adds the port driver's delay to every arc, so the model reads the
# hand-off constraints without set_driving_cell
set sdc [open $view_dir/vdc.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*set_driving_cell}]
close $sdc
set model_sdc $view_dir/vdc_$view.model.sdc
set sdc [open $model_sdc w]
puts $sdc [join $lines \n]
close $sdc
read_sdc $model_sdc
read_spef $view_dir/vdc_$view.spef
write_timing_model -library_name vdc_$view -cell_name vdc $view_dir/vdc_$view.lib
report_checks -path_delay min_max > $build_dir/reports/7_views_$view.rpt
