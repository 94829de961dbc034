# Clock gates and their root buffers kept apart

# The tree builder moves each clock gate to the middle of its sinks and puts
# the sub-tree's root buffer beside it. The coalescer's slot registers share
# one area, so in run 48 the eight slot gates and eight buf_16 roots landed
# in 45 x 35 um at 92% cell area, and the router left shorts there. Each gate
# that sits closer than the spacing below to a gate already kept is moved,
# with its root buffers, to the nearest free point of a grid around it. The
# longer gate-to-sinks wire is within one sub-tree, which the tree's later
# trials time again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(RXDMA_GATE_SPACING) * $dbu)}]
set core [$block getCoreArea]

# Free points are those on a placement row, which the floorplan cut back
# around each macro and its keep-out.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc on_row {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 1 }
  }
  return 0
}

proc too_close {x y kept spacing} {
  foreach point $kept {
    lassign $point kx ky
    if {abs($x - $kx) < $spacing && abs($y - $ky) < $spacing} { return 1 }
  }
  return 0
}

# Gates and the buffers that their outputs drive
set groups {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set members [list $inst]
  foreach iterm [$out getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend members $load
    }
  }
  lappend groups [list [$inst getName] $members]
}
set groups [lsort -index 0 $groups]

# Offsets on a grid, nearest first
set offsets {}
for {set i -4} {$i <= 4} {incr i} {
  for {set j -4} {$j <= 4} {incr j} {
    if {$i == 0 && $j == 0} continue
    lappend offsets [list [expr {$i * $i + $j * $j}] [expr {$i * $spacing}] [expr {$j * $spacing}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

set kept {}
set moved 0
foreach group $groups {
  lassign $group name members
  lassign [[lindex $members 0] getLocation] x y
  if {![too_close $x $y $kept $spacing]} {
    lappend kept [list $x $y]
    continue
  }
  set found 0
  foreach offset $offsets {
    lassign $offset distance dx dy
    set nx [expr {$x + $dx}]
    set ny [expr {$y + $dy}]
    if {$nx < [$core xMin] || $nx > [$core xMax] - $spacing || $ny < [$core yMin] || $ny > [$core yMax] - $spacing} continue
    if {[too_close $nx $ny $kept $spacing] || ![on_row $nx $ny $row_boxes]} continue
    set found 1
    break
  }
  if {!$found} {
    puts "Clock gate $name: no free point within four steps, left in place"
    lappend kept [list $x $y]
    continue
  }
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + $dx}] [expr {$iy + $dy}]
  }
  lappend kept [list $nx $ny]
  incr moved
}
puts "Clock gates moved apart: $moved of [llength $groups], spacing $::env(RXDMA_GATE_SPACING) um"
detailed_placement
