# Latency of scan_en to its last pin, from the hand-off netlist and parasitics of one corner
# (VDC_CORNER slow or fast), run from the project's root in a session of its own:
#   VDC_CORNER=slow openroad -no_init -exit flow/trials/scan_en_latency.tcl
# Not part of the flow or of any make target. scan_en is held constant in both timed modes,
# so the constraints do not time it; here the pin switches at time 0 with no derates, the
# clocks are ideal, and the report gives the scan_en path that ends latest. With ideal clocks
# the worst slack among the scan-enable endpoints is the latest arrival, up to the
# difference of their setup times.
source build/platform/platform.tcl
set corner $::env(VDC_CORNER)
if {$corner ni {slow fast}} { error "VDC_CORNER must be slow or fast, not $corner" }
foreach lib [concat $platform(libs,$corner) $platform(macro_libs)] {
  read_liberty $lib
}
read_lef $platform(tech_lef)
foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] {
  read_lef $lef
}
set views build/vdc/views
read_verilog $views/vdc.v
link_design vdc
read_spef $views/vdc_$corner.spef
# one ideal clock on both clock pins, so that the path launches and ends in one period
create_clock -name clk -period 10000 [get_ports {clk hclk}]
set_input_delay 0 -clock clk [get_ports scan_en]
report_checks -from [get_ports scan_en] -path_delay max -format full -fields {fanout} -digits 1
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] < 1} { error "no timed path from scan_en" }
set points [get_property [lindex $paths 0] points]
set arrival [get_property [lindex $points end] arrival]
puts [format "scan_en latency at %s: %.1f ps to %s" $corner $arrival \
  [get_full_name [get_property [lindex $paths 0] endpoint]]]
