# ----------------------------------------------------------------------------
# report_hold.tcl    Hold endpoints and repair cells of a session
# ----------------------------------------------------------------------------

# Run twice per hold session, with the same mode and corner: SIDE=before on
# the session's input database lists every endpoint under the margin with
# its worst path, and SIDE=after on its output database lists the cells that
# the session added and the endpoints that each one feeds. hold_classes.py
# joins the two. SIDE=count counts the hold cells of a database.

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

set side     $::env(SIDE)
set database $::env(DATABASE)

# ----------------------------------------------------------------------------
# Repair cells of the database
# ----------------------------------------------------------------------------

# repair_timing names its hold cells hold<N>.
if {$side eq "count"} {
  read_db $database
  set block [ord::get_db_block]
  set masters {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      dict incr masters [$master getName]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $masters]]
  puts [format "report_hold: %s holds %d hold repair cells, %.2f um2: %s" [file tail $database] $count $area $masters]
  exit
}

set out      $::env(OUT)
# MARGIN names the configuration's margin of the session, or gives one (ps).
set margin $::env(MARGIN)
if {![string is double -strict $margin]} {
  set margin [set ::$margin]
}

if {[info exists ::env(CORNERS)]} {
  set repair_corners $::env(CORNERS)
}
load_database $database $repair_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
# SDC names other constraints than the session's (a sign-off mode).
if {[info exists ::env(SDC)]} {
  set constraints $::env(SDC)
  set repair_constraints $constraints
}
read_sdc_strict $constraints
if {[info exists repair_constraints] && $repair_constraints ne $constraints} {
  read_sdc_strict $repair_constraints
}
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global    { estimate_parasitics -global_routing }
  spef      { read_spef $::env(SPEF) }
  default   { error "report_hold: unknown PARASITICS $::env(PARASITICS)" }
}

# A pin's name and its cell's master, or a port's name and "port"
proc pin_label {pin} {
  if {[get_property $pin is_port]} {
    return [list "port:[get_full_name $pin]" port]
  }
  set cell [get_cells -of_objects $pin]
  return [list [get_full_name $pin] [get_property [get_lib_cells -of_objects $cell] name]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_property $clock name]
}

# ----------------------------------------------------------------------------
# Endpoints under the margin
# ----------------------------------------------------------------------------

if {$side eq "before"} {
  set handle [open $out w]
  puts $handle "endpoint,endpoint_cell,startpoint,startpoint_cell,launch,capture,slack"
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set endpoint   [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    set launch     [clock_name [get_property $path startpoint_clock]]
    set capture    [clock_name [get_property $path endpoint_clock]]
    set end_label   [pin_label $endpoint]
    set start_label [pin_label $startpoint]
    puts $handle [format "%s,%s,%s,%s,%s,%s,%.2f" {*}$end_label {*}$start_label $launch $capture [get_property $path slack]]
  }
  close $handle
  set names [open $out.cells w]
  foreach inst [$block getInsts] {
    puts $names [$inst getName]
  }
  close $names
  puts "report_hold: [llength $paths] endpoints under $margin ps"
  exit
}

# ----------------------------------------------------------------------------
# Added cells and the endpoints that they feed
# ----------------------------------------------------------------------------

set known {}
set names [open $::env(BEFORE_CELLS)]
foreach name [split [read $names] "\n"] {
  if {$name ne ""} {
    dict set known $name 1
  }
}
close $names

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] && ![$inst isPhysicalOnly]} {
    dict set added [$inst getName] $inst
  }
}

# Endpoints of a cell: the loads of its output, through other added cells
# and through existing combinational cells, up to register, macro and port
# pins. A hold buffer often lands ahead of a port buffer or a gate.
proc passes_through {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc fed_endpoints {inst added} {
  set result {}
  set stack [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $stack] > 0 && [llength $result] < 500} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {[dict exists $added $load_name] || [passes_through $load_inst]} {
          if {![dict exists $seen $load_name]} {
            dict set seen $load_name 1
            lappend stack $load_inst
          }
        } else {
          lappend result "$load_name/[[$load getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend result "port:[$bterm getName]"
      }
    }
  }
  return [lsort -unique $result]
}

set handle [open $out w]
puts $handle "cell,master,area,endpoints"
dict for {name inst} $added {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  puts $handle [format "%s,%s,%.4f,%s" $name [$master getName] $area [join [fed_endpoints $inst $added] ";"]]
}
close $handle

# Slack after the session at the endpoints of the before list
set slacks [open $out.slack w]
puts $slacks "endpoint,slack"
set listed [open $::env(BEFORE_LIST)]
gets $listed
while {[gets $listed line] >= 0} {
  set endpoint [lindex [split $line ,] 0]
  if {[string match port:* $endpoint]} {
    set pin [get_ports [string range $endpoint 5 end]]
  } else {
    set pin [sta::find_pin $endpoint]
  }
  set paths [find_timing_paths -path_delay min -to $pin]
  set slack none
  if {[llength $paths] > 0} {
    set slack [format %.2f [get_property [lindex $paths 0] slack]]
  }
  puts $slacks "$endpoint,$slack"
}
close $listed
close $slacks
puts "report_hold: [dict size $added] cells added"
