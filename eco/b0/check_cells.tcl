# Cells that revision B0 adds, moves, resizes or removes against the routed A0 database

foreach name {B0_CHECK_A0 B0_CHECK_B0 B0_CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  setup: $name is not set or its file is missing"
    exit 1
  }
}

# The limit is the specification's, as the B0 sign-off configuration states it.
set stream [open $::env(B0_CHECK_CONFIG)]
set config [read $stream]
close $stream
if {![regexp {figure = "eco_cells"\n[^\[]*\nmax = (\d+)} $config -> limit]} {
  puts "FAIL  setup: no eco_cells goal with a max in $::env(B0_CHECK_CONFIG)"
  exit 1
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "FAIL  setup: $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

set a0 [open_block $::env(B0_CHECK_A0)]
set b0 [open_block $::env(B0_CHECK_B0)]

# Filler cells come and go with any change of placement and carry no logic,
# so they are not counted. The kit places no tap cells.
proc counted {inst} {
  return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [format "(%.3f, %.3f) %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# Comparison by name
set a0_cells 0
set b0_cells 0
set kinds {added moved reoriented resized removed}
foreach kind $kinds { set found($kind) {} }

foreach inst [$b0 getInsts] {
  if {![counted $inst]} continue
  incr b0_cells
  set old [$a0 findInst [$inst getName]]
  if {$old eq "NULL"} {
    lappend found(added) [list [$inst getName] "[[$inst getMaster] getName] at [place_of $inst]"]
    continue
  }
  if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend found(resized) [list [$inst getName] "[[$old getMaster] getName] to [[$inst getMaster] getName]"]
  } elseif {[$old getOrient] ne [$inst getOrient]} {
    lappend found(reoriented) [list [$inst getName] "[place_of $old] to [place_of $inst]"]
  } elseif {[$old getLocation] ne [$inst getLocation]} {
    lappend found(moved) [list [$inst getName] "[place_of $old] to [place_of $inst]"]
  }
}

foreach inst [$a0 getInsts] {
  if {![counted $inst]} continue
  incr a0_cells
  if {[$b0 findInst [$inst getName]] eq "NULL"} {
    lappend found(removed) [list [$inst getName] "[[$inst getMaster] getName] at [place_of $inst]"]
  }
}

set total 0
foreach kind $kinds {
  foreach entry $found($kind) {
    puts [format "%-10s %s: %s" $kind {*}$entry]
  }
  incr total [llength $found($kind)]
}
puts "Cells counted: $a0_cells in A0, $b0_cells in B0, filler cells left out"

set summary [join [lmap kind $kinds {format "%d %s" [llength $found($kind)] $kind}] ", "]
set failures 0
if {$total > $limit} {
  puts "FAIL  eco_cells $total cells changed ($summary), limit $limit"
  incr failures
} else {
  puts "PASS  eco_cells $total cells changed ($summary), limit $limit"
}

if {$failures} {
  puts "check_cells: $failures failed"
  exit 1
}
puts "check_cells: all passed"
