# Hand-off views of the finished block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $out

# Constraints of one mode, with the port budgets resolved against this layout
proc read_mode {mode keep_driver} {
  set text [read [set file [open $::env(PROJECT_DIR)/constraints/rxdma_$mode.sdc]]]
  close $file
  if {!$keep_driver} {
    regsub -all -line {^set_driving_cell .*$} $text {} text
  }
  set copy $::env(OBJECTS_DIR)/handoff_$mode.sdc
  set file [open $copy w]
  puts $file $text
  close $file
  read_sdc $copy
  set_propagated_clock [all_clocks]
}

if {$step in {slow fast}} {
  # Timing model
  # One corner a session, because with several corners loaded the fast model
  # can take the slow corner's clock-to-output. The model is written without
  # the driving cell, which would otherwise be counted into every input arc,
  # since the chip's own driver takes its place.
  read_mode func 0
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name rxdma_$step $out/rxdma_$step.lib
  exit
}

# Constraints of each mode, a session each
# The project's constraints take their port budgets from the register whose
# clock arrival lies nearest each clock's mean, found by a procedure of the
# sign-off tools. The hand-off copy names those registers instead, so that it
# reads without them.
read_mode $step 1
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  dict set references $clock $pin
}
set text [read [set file [open $::env(PROJECT_DIR)/constraints/rxdma_$step.sdc]]]
close $file
set lookup "# Registers whose clock arrival lies nearest each clock's mean in this layout\n"
append lookup "proc at_mean_arrival {clock} {\n"
append lookup "  set pins [list $references]\n"
append lookup "  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]\]\n"
append lookup "}"
if {![regexp -line -indices {^source .*/sdc\.tcl$} $text found] || [dict size $references] != 2} {
  error "handoff: the constraints of $step do not read as expected"
}
set text [string replace $text {*}$found $lookup]
set file [open $out/rxdma_$step.sdc w]
puts -nonewline $file $text
close $file
if {$step eq "shift"} {
  exit
}

# Abstract and pin order
write_abstract_lef -bloat_occupied_layers $out/rxdma.lef

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 1000} {
        set edge west; set along $y
      } elseif {$x >= [$die xMax] - 1000} {
        set edge east; set along $y
      } elseif {$y >= [$die yMax] - 1000} {
        set edge north; set along $x
      } else {
        set edge south; set along $x
      }
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
  }
}

set file [open $out/rxdma_pins.csv w]
puts $file "edge,port,direction,layer,x_um,y_um"
foreach edge {north east south west} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $file "$edge,$name,$direction,$layer,$x,$y"
  }
}
close $file
puts "handoff: [llength $rows] pins written"
