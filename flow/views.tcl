source [file join [file dirname [info script]] common.tcl]

set view $::env(VDC_VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
suppress_message STA 1212

# scan chains of the definition against the hand-off netlist
if {$view eq "scan"} {
  read_lef $platform(tech_lef)
  foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] {
    read_lef $lef
  }
  read_verilog $view_dir/vdc.v
  link_design vdc
  set block [ord::get_db_block]

  # chains as the definition lists them
  set path $::env(VDC_SCAN_VIEW)
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set declared ""
  set chains {}
  set starts {}
  set stops {}
  set cells {}
  foreach line $lines {
    if {[regexp {^\s*SCANCHAINS\s+(\d+)\s*;\s*$} $line -> count]} {
      set declared $count
    } elseif {[regexp {^\s*-\s+(\S+)\s*$} $line -> chain]} {
      lappend chains $chain
      dict set cells $chain {}
    } elseif {[regexp {^\s*\+\s+START\s+PIN\s+(\S+)\s*$} $line -> pin]} {
      dict set starts $chain $pin
    } elseif {[regexp {^\s*\+\s+STOP\s+PIN\s+(\S+)\s*;\s*$} $line -> pin]} {
      dict set stops $chain $pin
    } elseif {[regexp {^\s*(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)\s*$} $line -> inst in out]} {
      dict lappend cells $chain [list $inst $in $out]
    } elseif {![regexp {^\s*(\+\s+ORDERED|END\s+SCANCHAINS)?\s*$} $line]} {
      error "scan: unparsed line in $path: $line"
    }
  }
  if {$declared ne "16" || [llength [lsort -unique $chains]] != 16} {
    error "scan: $path declares '$declared' chains and defines [llength [lsort -unique $chains]], not 16"
  }

  proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
  }

  # nets that scan_en reaches through buffers, which select the scan muxes
  set enable_nets {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $enable_nets $net]} continue
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }

  # The chain inputs and ports that a net reaches through buffers and inverters. A chain input is
  # a scan input, the data input of a mux that scan_en selects, or the D pin behind such a mux.
  proc chain_loads {net after_mux} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($after_mux && $pin eq "D")} {
          lappend found [list [$inst getName] $pin]
        } elseif {$pin eq "A1" && [string match AO22* $master] && [dict exists $::enable_nets [[$inst findITerm A2] getNet]]} {
          lappend found [list [$inst getName] $pin]
        } elseif {[is_buffer $inst]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    return $found
  }

  # walk each chain in the netlist from its scan input and compare
  set failures 0
  set flops 0
  set lengths {}
  foreach chain $chains {
    set start [expr {[dict exists $starts $chain] ? [dict get $starts $chain] : ""}]
    set stop [expr {[dict exists $stops $chain] ? [dict get $stops $chain] : ""}]
    if {![regexp {^scan_in\[(\d+)\]$} $start -> index] || $stop ne "scan_out\[$index\]" || $chain ne "chain$index"} {
      puts "scan: $chain runs from '$start' to '$stop'"
      incr failures
      continue
    }
    set bterm [$block findBTerm $start]
    if {$bterm eq "NULL"} {
      puts "scan: the netlist has no port $start"
      incr failures
      continue
    }
    set net [$bterm getNet]
    set after_mux 0
    set walked {}
    while {1} {
      set loads [chain_loads $net $after_mux]
      if {[llength $loads] != 1} {
        puts "scan: $chain after [llength $walked] cells reaches [llength $loads] chain inputs: [lrange $loads 0 3]"
        incr failures
        break
      }
      lassign [lindex $loads 0] name pin
      if {$name eq "port"} {
        if {$pin ne $stop} {
          puts "scan: $chain ends at $pin, not $stop"
          incr failures
        }
        break
      }
      set inst [$block findInst $name]
      set output [expr {[string match AO22* [[$inst getMaster] getName]] ? "Y" : "QN"}]
      lappend walked [list $name $pin $output]
      set after_mux [expr {$output eq "Y"}]
      set net [[$inst findITerm $output] getNet]
      if {[llength $walked] > 20000} {
        puts "scan: $chain does not end"
        incr failures
        break
      }
    }
    set listed [dict get $cells $chain]
    if {$walked ne $listed} {
      for {set position 0} {$position < [llength $listed]} {incr position} {
        if {[lindex $walked $position] ne [lindex $listed $position]} break
      }
      puts "scan: $chain differs at cell $position: netlist '[lindex $walked $position]', definition '[lindex $listed $position]'"
      incr failures
    }
    set chain_flops [llength [lsearch -all -not -index 2 $listed Y]]
    lappend lengths $chain_flops
    incr flops $chain_flops
  }

  if {$failures} {
    puts "SCAN_VIEW FAIL: $failures of 16 chains of $path differ from $view_dir/vdc.v"
    exit 1
  }
  puts "SCAN_VIEW PASS: 16 chains, $flops flops, the same cells in the same order as $view_dir/vdc.v (flops a chain [join $lengths { }])"
  exit
}

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# abstract
if {$view eq "abstract"} {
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

# netlist without physical cells
# a master with no signal pin has no logic function (taps, fillers, decaps)
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} { dict incr removed $master }
  }
  write_verilog -remove_cells $physical $view_dir/vdc.v
  set kept [expr {[llength [$block getInsts]] - [tcl::mathop::+ 0 {*}[dict values $removed]]}]
  puts "netlist: $kept instances written, removed [join [lmap {master count} $removed {format "%s %d" $master $count}] {, }]"
  exit
}

# constraints of one mode, with the reference registers of the port budgets named
if {$view eq "constraints"} {
  foreach lib [concat $platform(libs,slow) $platform(macro_libs)] {
    read_liberty $lib
  }
  read_constraints 1
  write_sdc -no_timestamp $view_dir/vdc_$::env(VDC_MODE).sdc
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
# functional constraints without set_driving_cell
set sdc [open $view_dir/vdc_func.sdc]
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
