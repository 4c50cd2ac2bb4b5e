yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top vdc
set lanes [env_or VDC_LANES ""]
set out [env_or VDC_OUT build/vdc]
set platform [env_or VDC_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
set period [env_or VDC_PERIOD 943]
file mkdir $out/reports $out/lib

# sources
set sources [env_or VDC_FILES ""]
if {$sources eq ""} {
  set sources [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} \
    [env_or VDC_DESIGN design.json]]
}

# liberty at the slow corner
set libs {}
foreach vt {L R SL} {
  foreach group {AO_@_SS_nldm_211120 INVBUF_@_SS_nldm_220122 OA_@_SS_nldm_211120 SIMPLE_@_SS_nldm_211120} {
    set name asap7sc7p5t_[string map [list @ [string map {L LVT R RVT SL SLVT} $vt]] $group].lib
    exec gzip -dc $platform/lib/NLDM/$name.gz > $out/lib/$name
    dict lappend libs $vt $out/lib/$name
  }
  set name asap7sc7p5t_SEQ_[string map {L LVT R RVT SL SLVT} $vt]_SS_nldm_220123.lib
  file copy -force $platform/lib/NLDM/$name $out/lib/$name
  dict set sequential $vt $out/lib/$name
}
set macros [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib]

# every flavour is read so that kit cells in the RTL resolve
set all_libs [concat {*}[dict values $libs] {*}[dict values $sequential] $macros]
foreach lib $all_libs {
  read_liberty -lib -overwrite $lib
}

# mapping flavours, SLVT is left to timing repair
set map_args {}
foreach vt [env_or VDC_MAP_VT {L R}] {
  foreach lib [dict get $libs $vt] {
    lappend map_args -liberty $lib
  }
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFLQ* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}

# elaboration
# the lane count is the RTL's own unless a trial overrides it
set overrides [expr {$lanes eq "" ? {} : [list -G LANES=$lanes]}]
read_slang --top $top {*}$overrides --keep-hierarchy --ignore-assertions {*}$sources
setattr -unset init
hierarchy -check -top $top

# arrays to flip-flops, without widening
# Widening names a register by a group of entries (queue entry 16 came out as info[1]),
# and the comparison with the RTL then paired it with entry 1.
yosys proc
memory -nowiden

# generic synthesis, hierarchy kept
synth -top $top -run :fine
synth -top $top -run fine:check -noabc
opt -purge

# registers are named after their outputs before mapping, so equivalence can pair them
splitnets
yosys rename -wire t:*DFF*
design -save generic

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 4"
close $handle

# abc's default script leaves adders and the rounding increments as ripple
# chains of 1.0 to 1.25 ns, so map for delay with choices and resizing
set abc_target [expr {round($period * 0.64)}]
set abc_script "+strash;dch;map,-D,$abc_target,-B,0.9;buffer;upsize;dnsize"

proc map_cells {} {
  dfflibmap -liberty [dict get $::sequential L] {*}$::dont_use
  opt
  setundef -zero
  abc -script $::abc_script -constr $::constraints {*}$::map_args {*}$::dont_use
  opt_clean -purge
}

# per module count from a mapping that keeps the hierarchy
if {[env_or VDC_MODULE_STAT 0]} {
  map_cells
  tee -o $out/reports/synth_stat.txt stat -top $top {*}$stat_args
}

# The netlist is mapped flat, so that ABC can absorb the inverters that the QN-only flops
# leave at module boundaries. With the control fence it is mapped one module at a time and
# then flattened, so that every cell keeps its unit's name for the floorplan's query.
design -load generic
if {[env_or VDC_CONTROL_FENCE 0]} {
  map_cells
  yosys rename -enumerate
  flatten
  opt_clean -purge
} else {
  flatten
  opt_clean -purge
  map_cells
}
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -a $out/reports/synth_stat.txt stat -top $top {*}$stat_args
tee -o $out/reports/synth_check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
