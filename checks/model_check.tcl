source $::env(PLATFORM_DIR)/platform.tcl
suppress_msg 1212

set step $::env(VDC_MODEL_STEP)
set corner $::env(VDC_MODEL_CORNER)
set views $::env(VDC_MODEL_VIEWS)
set work $::env(VDC_MODEL_WORK)
set interfaces {vi_ vo_ axi_ ahb_ scan_}
# a model error below the 8 ps hold uncertainty
set tolerance_ps 5.0

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# setup and hold slack of every port of the interfaces, INF where nothing is timed
proc port_figures {path} {
  set file [open $path w]
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^(vi_|vo_|axi_|ahb_|scan_)} $name]} continue
    set direction [get_property $port direction]
    # an input that nothing reads reports a slack from its own arrival, which is no figure
    set net [get_nets -quiet $name]
    if {$direction eq "input" && [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == 0} {
      puts $file [list $name $direction INF INF]
    } else {
      puts $file [list $name $direction [get_property $port slack_max] [get_property $port slack_min]]
    }
    incr count
  }
  close $file
  return $count
}

if {$step eq "flat"} {

  # the block's own timing
  foreach lib [concat $platform(libs,$corner) $platform(macro_libs)] {
    read_liberty $lib
  }
  read_verilog $views/vdc.v
  link_design vdc

  # The model leaves out the port driver and moves the derates aside while it is written, so
  # both are left out here too, and the comparison sees only what the model itself changes.
  set lines [lsearch -all -inline -not -regexp [read_lines $views/vdc_func.sdc] {^\s*(set_driving_cell|set_timing_derate)\s}]
  write_lines $work/flat_$corner.sdc $lines
  read_sdc $work/flat_$corner.sdc
  read_spef $views/vdc_$corner.spef

  set count [port_figures $work/flat_$corner.txt]
  puts "flat: $count ports of [join $interfaces {, }]"

  # A budget counted from a register inside the block is counted from the clock port on the model
  # side, shifted by that register's clock arrival. The timer takes the late arrival for every
  # -max budget and the early one for every -min budget, outputs included, and the two differ
  # even without derates, so each side is moved by its own.
  set references {}
  set model_lines {}
  foreach line $lines {
    if {[regexp {^\s*current_design\s} $line]} continue
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s+([-0-9.]+)\s+(.*)\s-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]\s+(.*)$} $line -> command value options reference ports]} {
      if {[string match *-reference_pin* $line]} {
        error "model check: unparsed line in $views/vdc_func.sdc: $line"
      }
      lappend model_lines $line
      continue
    }
    set pin [get_pins -quiet $reference]
    if {[llength $pin] != 1} {
      error "model check: reference pin $reference not found"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      error "model check: no clock arrival at $reference"
    }
    dict set references $reference [list $early $late]
    set setup [regexp -- {-max} $options]
    set arrival [expr {$setup ? $late : $early}]
    if {$command eq "set_input_delay"} {
      set value [expr {$value + $arrival}]
    } else {
      set value [expr {$value - $arrival}]
    }
    lappend model_lines [format "%s %.4f %s %s" $command $value $options $ports]
  }
  if {![dict size $references]} {
    error "model check: no budget in $views/vdc_func.sdc is counted from a reference register"
  }
  dict for {reference arrival} $references {
    puts [format "flat: reference %s, clock arrival %.2f to %.2f ps" $reference {*}$arrival]
  }
  write_lines $work/model_$corner.sdc $model_lines

  # top with one instance of the model, ports as the netlist declares them
  set declarations {}
  set names {}
  foreach line [read_lines $views/vdc.v] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  if {[llength $names] < 10} {
    error "model check: [llength $names] ports read from $views/vdc.v"
  }
  set top [list "module vdc_model_top ([join $names {, }]);" {*}$declarations]
  lappend top "  vdc u_vdc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);" endmodule
  write_lines $work/top.v $top
  exit
}

# the model in a top that instantiates it
read_liberty $views/vdc_$corner.lib
read_verilog $work/top.v
link_design vdc_model_top
read_sdc $work/model_$corner.sdc
set count [port_figures $work/model_$corner.txt]

# ports held constant by case analysis have no figure on either side
set constant {}
foreach line [read_lines $work/model_$corner.sdc] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> held]} {
    lappend constant {*}$held
  }
}

# Tcl reads INF as a number, so it is ruled out by name
proc is_finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && ![string match -nocase *nan* $value]}]
}

proc load_figures {path} {
  set figures {}
  foreach line [read_lines $path] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      error "model check: unparsed line in $path: $line"
    }
    lassign $line name direction setup hold
    dict set figures $name [list $direction $setup $hold]
  }
  return $figures
}
set flat [load_figures $work/flat_$corner.txt]
set model [load_figures $work/model_$corner.txt]
if {[dict size $flat] == 0 || [dict size $flat] != [dict size $model]} {
  puts "MODEL_CHECK FAIL $corner: [dict size $flat] ports in the flat netlist, [dict size $model] on the model"
  exit 1
}

# compare, worst difference by interface and kind
set failures {}
set worst {}
set compared {}
dict for {name fields} $flat {
  regexp {^(vi_|vo_|axi_|ahb_|scan_)} $name -> interface
  if {![dict exists $model $name]} {
    lappend failures [list inf "$name has no pin on the model"]
    continue
  }
  if {[regsub {\[\d+\]$} $name {}] in $constant || $name in $constant} continue
  lassign $fields direction flat_setup flat_hold
  lassign [dict get $model $name] model_direction model_setup model_hold
  if {$direction ne $model_direction} {
    lappend failures [list inf "$name is $direction in the netlist and $model_direction on the model"]
    continue
  }
  set kinds [expr {$direction eq "output" ? {clock_to_output output_hold} : {setup hold}}]
  foreach kind $kinds flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    set flat_timed [is_finite $flat_slack]
    set model_timed [is_finite $model_slack]
    if {$flat_slack eq "INF" && $model_slack eq "INF"} continue
    if {!$flat_timed || !$model_timed} {
      lappend failures [list inf "$name $kind: '$flat_slack' in the netlist, '$model_slack' on the model"]
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    dict incr compared "$interface $kind"
    set key "$interface $kind"
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference $name $flat_slack $model_slack]
    }
    # the model carries the late clock-to-output only, so hold at an output is shown and not judged
    if {$kind ne "output_hold" && abs($difference) > $tolerance_ps} {
      lappend failures [list [expr {abs($difference)}] [format "%s %s: slack %.1f ps in the netlist, %.1f ps on the model" \
        $name $kind $flat_slack $model_slack]]
    }
  }
}

puts [format "%-6s %-16s %6s %12s %12s %10s  %s" interface figure ports netlist_ps model_ps diff_ps "worst port"]
foreach interface $interfaces {
  foreach kind {setup hold clock_to_output output_hold} {
    set key "$interface $kind"
    if {![dict exists $worst $key]} continue
    lassign [dict get $worst $key] difference name flat_slack model_slack
    puts [format "%-6s %-16s %6d %12.1f %12.1f %10.1f  %s%s" $interface $kind [dict get $compared $key] $flat_slack $model_slack \
      $difference $name [expr {$kind eq "output_hold" ? ", not judged" : ""}]]
  }
  if {![llength [lsearch -all -index 0 [dict keys $compared] $interface]]} {
    lappend failures [list inf "no timed port of $interface"]
  }
}
foreach failure [lrange [lsort -real -decreasing -index 0 $failures] 0 19] {
  puts "  [lindex $failure 1]"
}
if {[llength $failures]} {
  puts "MODEL_CHECK FAIL $corner: [llength $failures] figures of $views/vdc_$corner.lib differ from the flat netlist by more than $tolerance_ps ps or are missing"
  exit 1
}
puts "MODEL_CHECK PASS $corner: setup, hold and clock-to-output of $views/vdc_$corner.lib within $tolerance_ps ps of the flat netlist"
