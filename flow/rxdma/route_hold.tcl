# Hold fix on the routed block

# The block is extracted and timed as the sign-off times it, in sessions of
# their own, one for each mode and corner. Extracted parasitics are not read
# into this session, because the router and the resizer refuse to work once
# they are (EST-0104), and the extraction rewrites the wires that the router
# reads back.

# The flow sources this file inside a procedure, so the settings that the
# procedures below read are made global first.
global hold_dir hold_modes hold_corners hold_margin hold_setup_margin hold_openroad hold_cells
set hold_dir $::env(RESULTS_DIR)/route_hold
file mkdir $hold_dir
set hold_modes $::env(RXDMA_ROUTE_HOLD_MODES)
set hold_corners [dict keys $::env(RXDMA_ROUTE_HOLD_RC_SCALE)]
set hold_margin $::env(RXDMA_ROUTE_HOLD_MARGIN)
set hold_setup_margin $::env(RXDMA_ROUTE_HOLD_SETUP_MARGIN)
set hold_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

proc hold_session {script log} {
  return [open "|$::hold_openroad -no_splash -no_init -threads 1 -exit $script >& $log" w]
}

# Returns {MODE CORNER} -> {min|max} -> pin -> {slack role kind}
proc hold_timing {label} {
  set base $::hold_dir/$label
  orfs_write_db $base.odb
  set ::env(ROUTE_HOLD_DB) $base.odb
  set ::env(ROUTE_HOLD_SPEF) $base
  set session [hold_session $::env(BLOCK_DIR)/route_hold_extract.tcl $base.extract.log]
  if {[catch {close $session} message]} {
    error "route_hold: extraction of $label failed ($message), see $base.extract.log"
  }

  # Sessions in parallel, up to the flow's thread count
  set scenes {}
  foreach mode $::hold_modes {
    foreach corner $::hold_corners {
      lappend scenes [list $mode $corner]
    }
  }
  set parallel [expr {max(1, min($::env(NUM_CORES), [llength $scenes]))}]
  for {set first 0} {$first < [llength $scenes]} {incr first $parallel} {
    set running {}
    foreach scene [lrange $scenes $first [expr {$first + $parallel - 1}]] {
      lassign $scene mode corner
      set ::env(ROUTE_HOLD_LIBS) $::env([string toupper $corner]_LIB_FILES)
      set ::env(ROUTE_HOLD_SPEF) ${base}_$corner.spef
      set ::env(ROUTE_HOLD_SDC) $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
      set ::env(ROUTE_HOLD_OUT) $base.$mode.$corner.tsv
      file delete $::env(ROUTE_HOLD_OUT)
      lappend running $scene [hold_session $::env(BLOCK_DIR)/route_hold_timing.tcl $base.$mode.$corner.log]
    }
    foreach {scene session} $running {
      if {[catch {close $session} message]} {
        error "route_hold: timing of $label in [join $scene { at }] failed ($message), see $base.[join $scene .].log"
      }
    }
  }

  set timing {}
  foreach scene $scenes {
    set name $base.[join $scene .].tsv
    if {![file exists $name]} {
      error "route_hold: no timing of $label in [join $scene { at }] ($name)"
    }
    set file [open $name r]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
      error "route_hold: timing of $label in [join $scene { at }] is cut short ($name)"
    }
    foreach line [lrange $lines 0 end-1] {
      lassign [split $line \t] side kind slack role pin
      dict set timing $scene $side $pin [list $slack $role $kind]
    }
  }
  foreach file [glob -nocomplain $base*.spef] {
    file delete $file
  }
  return $timing
}

proc hold_summary {label timing} {
  dict for {scene sides} $timing {
    set hold 1e9
    set under 0
    set failing 0
    set setup 1e9
    set tns 0
    set late 0
    dict for {pin fields} [dict get $sides min] {
      lassign $fields slack role
      if {$role ne "hold"} continue
      set hold [expr {min($hold, $slack)}]
      if {$slack < $::hold_margin} { incr under }
      if {$slack < 0} { incr failing }
    }
    dict for {pin fields} [dict get $sides max] {
      lassign $fields slack role
      if {$role ne "setup"} continue
      set setup [expr {min($setup, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr late
      }
    }
    puts [format "route_hold: %-7s %-5s %-4s hold %+.3f ns, %d failing, %d under the margin; setup %+.3f ns, %d failing, TNS %.3f ns" \
      $label {*}$scene $hold $failing $under $setup $late $tns]
  }
}

# Worst slack of a pin over the modes at each corner, {} where none
proc hold_worst {timing side pin} {
  set worst {}
  dict for {scene sides} $timing {
    if {![dict exists $sides $side $pin]} continue
    set corner [lindex $scene 1]
    set slack [lindex [dict get $sides $side $pin] 0]
    if {![dict exists $worst $corner] || $slack < [dict get $worst $corner]} {
      dict set worst $corner $slack
    }
  }
  return $worst
}

# Delay cells in order of delay, each with its delay at each corner
set hold_cells {}
set table $::env(RXDMA_ROUTE_HOLD_CELLS)
set count [llength $hold_corners]
for {set at 0} {$at < [llength $table]} {incr at [expr {$count + 1}]} {
  set delays {}
  foreach corner $hold_corners delay [lrange $table $at+1 $at+$count] {
    dict set delays $corner $delay
  }
  lappend hold_cells [lindex $table $at] $delays
}

# Choice of cell
# A cell is credited with its table delay less the early derate at every
# corner, and charged 1.2 times that delay against setup, for the late
# derate and the slower of its two edges. The smallest cell that meets hold
# at every corner and keeps the setup margin is taken. Where none meets hold,
# the largest that keeps the setup margin is taken and the pin is timed
# again in the next round; where none keeps the setup margin, the pin is
# left as it is.
proc hold_choose {timing round} {
  set pins {}
  dict for {scene sides} $timing {
    dict for {pin fields} [dict get $sides min] {
      lassign $fields slack role kind
      if {$slack >= $::hold_margin} continue
      if {$role ne "hold" || $kind ne "pin"} {
        puts "route_hold: round $round, not handled: $pin ($role, $kind) $slack ns in [join $scene { at }]"
        continue
      }
      dict set pins $pin 1
    }
  }

  set choices {}
  foreach pin [lsort [dict keys $pins]] {
    set hold [hold_worst $timing min $pin]
    set setup [hold_worst $timing max $pin]
    set fit ""
    set partial ""
    foreach {cell delays} $::hold_cells {
      set holds 1
      set keeps 1
      dict for {corner delay} $delays {
        if {[dict exists $hold $corner] && [dict get $hold $corner] + 0.95 * $delay < $::hold_margin} {
          set holds 0
        }
        if {[dict exists $setup $corner] && [dict get $setup $corner] - 1.2 * $delay < $::hold_setup_margin} {
          set keeps 0
        }
      }
      if {$keeps && $holds} {
        set fit $cell
        break
      }
      if {$keeps} {
        set partial $cell
      }
    }
    set figures "hold [join [lmap {c s} $hold {format "%s %+.3f" $c $s}] {, }];\
      setup [join [lmap {c s} $setup {format "%s %+.3f" $c $s}] {, }]"
    if {$fit ne ""} {
      puts "route_hold: round $round, $fit at $pin, $figures"
      lappend choices $pin $fit
    } elseif {$partial ne ""} {
      puts "route_hold: round $round, $partial at $pin, not enough for hold, $figures"
      lappend choices $pin $partial
    } else {
      puts "route_hold: round $round, skipped $pin, no cell keeps the setup margin, $figures"
    }
  }
  return $choices
}

proc hold_router_violations {report} {
  if {![file exists $report]} {
    error "route_hold: no router report $report"
  }
  set file [open $report r]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# The router refuses guides that the global router flagged as crossing an
# overflowed edge (DRT-0352). The incremental routes here run beside the tag
# channel, which stays over after the timing repairs, and the antenna repair
# after the first route stopped the stage so in trial runs. The flagged
# guides are made again without the flag, so that the router takes them and
# settles the overflow itself. What it cannot settle is left as router
# violations, which are counted.
proc hold_unflag_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}

proc hold_route {report} {
  puts "route_hold: [hold_unflag_guides] congested guides taken as they are"
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Delay cells in, with the filler out around them
# Each cell is put at its pin and legalized with every other cell locked,
# so that only the new cells move. The driver's net loses its wire, because
# that wire still runs to the pin, and the router lays both nets again.
proc hold_insert {choices round} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  set added {}
  set nets {}
  set index 0
  foreach {name cell} $choices {
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name route_hold${round}_$index -net_name route_hold${round}_net$index]
    lappend added [sta::sta_to_db_inst $buffer] $x $y
    dict set nets [$net getName] $net
    incr index
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set farthest 0
  set total 0
  foreach {inst x y} $added {
    lassign [$inst getLocation] left bottom
    set distance [ord::dbu_to_microns [expr {abs($left - $x) + abs($bottom - $y)}]]
    set farthest [expr {max($farthest, $distance)}]
    set total [expr {$total + $distance}]
  }
  puts [format "route_hold: round %d, %d cells placed, %.1f um from their pins on average, %.1f um at most" \
    $round [expr {[llength $added] / 3}] [expr {$total / max(1, [llength $added] / 3)}] $farthest]

  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set report $::env(REPORTS_DIR)/5_route_hold_drc_$round.rpt
  hold_route $report
  puts "route_hold: round $round, [hold_router_violations $report] router violations after the route"
  orfs_write_db $::hold_dir/round${round}_routed.odb

  # The rerouted nets can break the antenna rule, so they get one repair
  # round as in the antenna rounds after the route.
  set over [check_antennas]
  if {$over > 0} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    hold_route $report
    set over [check_antennas]
    puts "route_hold: round $round, [hold_router_violations $report] router violations after the antenna repair"
  }
  puts "route_hold: round $round, $over nets over the antenna rule"
}

# Setup against the timing before the first round
# Cells are charged against setup by estimate only, so the loss is measured
# here for every endpoint, in every mode and corner.
proc hold_setup_loss {before after} {
  set worst 0
  set where ""
  dict for {scene sides} $after {
    dict for {pin fields} [dict get $sides max] {
      if {![dict exists $before $scene max $pin]} continue
      set slack [lindex $fields 0]
      set loss [expr {[lindex [dict get $before $scene max $pin] 0] - $slack}]
      if {$slack < $::hold_setup_margin && $loss > $worst} {
        set worst $loss
        set where "$pin in [join $scene { at }], [format %+.3f $slack] ns after"
      }
    }
  }
  return [list $worst $where]
}

set hold_start [hold_timing before]
hold_summary before $hold_start
set hold_now $hold_start
for {set round 1} {$round <= $::env(RXDMA_ROUTE_HOLD_ROUNDS)} {incr round} {
  set choices [hold_choose $hold_now $round]
  if {[llength $choices] == 0} break
  hold_insert $choices $round
  set hold_now [hold_timing round$round]
  hold_summary round$round $hold_now
}
lassign [hold_setup_loss $hold_start $hold_now] loss where
puts [format "route_hold: setup loss below the %.3f ns margin, %.3f ns at most%s" $hold_setup_margin $loss \
  [expr {$where eq "" ? "" : " ($where)"}]]
