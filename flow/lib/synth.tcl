# ----------------------------------------------------------------------------
# synth.tcl    Yosys synthesis to ASAP7 at the SS corner
# ----------------------------------------------------------------------------

yosys -import

set top          $::env(TOP)
set platform     $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform/lib/NLDM
set cell_map     [file dirname [info script]]/cell_map.v
set report_dir   $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is named first, so flops, ties and clock cells come from it.
set liberty_files {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend liberty_files {*}[glob $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
set flop_library [glob $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# DFFHQx4 has no scan twin, and SDF* and ICG* are placed by the flow only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}

foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# ----------------------------------------------------------------------------
# Read RTL
# ----------------------------------------------------------------------------

set wrapper_modules {}
set map_handle [open $cell_map]
foreach line [split [read $map_handle] "\n"] {
  if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
    lappend wrapper_modules $name
  }
}
close $map_handle

set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy]
foreach name $wrapper_modules {
  lappend slang_args --blackboxed-module $name
}
# A partition or macro read by --blackboxed-module stays an empty module,
# which flatten deletes. Its ports are read as a library cell instead.
if {[info exists ::env(BLACKBOX_FILES)]} {
  read_verilog -sv -lib {*}$::env(BLACKBOX_FILES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Wrappers become kit cells under their RTL instance names.
techmap -map $cell_map {*}[lmap name $wrapper_modules {string cat t:$name}]
setattr -set keep 1 {*}[lmap pattern {ICG* *_ASAP7_75t_*} {string cat t:$pattern}]
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Kept modules are mapped on their own and flattened at the end, so that
# every cell name carries its module instance path for the floorplan.
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
foreach pattern [concat sync_bit* $keep_modules] {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# Registers are marked keep once memories are mapped, so that equal
# registers such as the four table copies are never merged.
synth -top $top -flatten -run :fine
memory_map
setattr -set keep 1 t:$*dff*
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraint_file $report_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

abc -D $::env(SYNTH_CLOCK_PERIOD_PS) -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Flatten and write
# ----------------------------------------------------------------------------

yosys rename -enumerate -pattern cell_% t:*
setattr -mod -unset keep_hierarchy *
flatten

# ICG test enables go to the scan enable, so that shift passes every gate.
if {[info exists ::env(SCAN_ENABLE_PORT)] && $::env(SCAN_ENABLE_PORT) ne ""} {
  yosys cd $top
  foreach cell [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L] {
    connect -port [lindex [split $cell /] end] SE $::env(SCAN_ENABLE_PORT)
  }
  yosys cd ..
}

opt_clean -purge
check -assert -mapped

tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list $::top/t:$pattern]]
}
set summary [format "synth: %d cells, %d without buffers and ties, %d flops, %d clock gates" \
  [count_cells *] \
  [expr {[count_cells *] - [count_cells BUF*] - [count_cells TIE*]}] \
  [count_cells DFF*] \
  [count_cells ICG*]]
puts $summary
set handle [open $report_dir/synth_stat.txt a]
puts $handle $summary
close $handle

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
