# ----------------------------------------------------------------------------
# slvt_share.tcl    SLVT share of standard cells per level
# ----------------------------------------------------------------------------

set layouts $::env(LAYOUTS)

# Limit in percent, the specification's unless LIMIT_PCT is given
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 35.0}]

if {[llength $layouts] == 0} {
  error "slvt_share: LAYOUTS names no database"
}

# ----------------------------------------------------------------------------
# Cell counts of each database
# ----------------------------------------------------------------------------

# Fill, taps, decaps and the memories (fakeram, fakeregfile) are left out.
# Any other macro is a hardened level, whose database must be given so that
# its cells count once for every instance.
set designs {}
foreach layout $layouts {
  if {![file exists $layout]} {
    error "slvt_share: no database at $layout"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $layout
  set block  [[$db getChip] getBlock]
  set design [$block getName]

  set cells 0
  set slvt  0
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      if {![string match fake* $name]} {
        dict incr partitions $name
      }
      continue
    }
    if {![string match CORE* [$master getType]]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }

  dict set designs $design [dict create layout $layout cells $cells slvt $slvt partitions $partitions]
  odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Share per level
# ----------------------------------------------------------------------------

set failures 0
puts [format "%-12s %-12s %9s %9s %8s %8s  %s" level includes cells slvt share limit result]
dict for {design counts} $designs {
  set cells    [dict get $counts cells]
  set slvt     [dict get $counts slvt]
  set includes {}
  dict for {partition copies} [dict get $counts partitions] {
    if {![dict exists $designs $partition]} {
      error "slvt_share: $design holds $copies x $partition, whose database is not in LAYOUTS"
    }
    incr cells [expr {$copies * [dict get $designs $partition cells]}]
    incr slvt  [expr {$copies * [dict get $designs $partition slvt]}]
    lappend includes "${copies}x$partition"
  }
  if {[llength $includes] == 0} {
    set includes "-"
  }
  if {$cells == 0} {
    error "slvt_share: no standard cell in [dict get $counts layout]"
  }

  set share [expr {100.0 * $slvt / $cells}]
  set result PASS
  if {$share > $limit_pct} {
    set result FAIL
    incr failures
  }
  puts [format "%-12s %-12s %9d %9d %7.2f%% %7.2f%%  %s" $design [join $includes ,] $cells $slvt $share $limit_pct $result]
}

if {$failures > 0} {
  puts "slvt_share: FAIL, $failures levels over $limit_pct%"
  exit 1
}
puts "slvt_share: PASS, every level at or under $limit_pct%"
