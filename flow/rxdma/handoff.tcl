# Hand-off views of the finished block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set out $::env(HANDOFF_DIR)
set work $::env(OBJECTS_DIR)/handoff
set step $::env(HANDOFF_STEP)
file mkdir $out $work

# Parasitics at each corner
# The kit has one calibrated rule file, the flow's, and it is nominal. The
# corners scale every capacitance of that extraction by 12% and keep the
# resistance, as the sign-off extracts its slow and fast corners, so that the
# views time the block as it was signed off.
if {$step eq "spef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/rxdma_typ.spef
  adjust_rc -res_factor 1.0 -gndc_factor 1.12 -cc_factor 1.12
  write_spef $out/rxdma_slow.spef
  adjust_rc -res_factor 1.0 -gndc_factor 0.88 -cc_factor 0.88
  write_spef $out/rxdma_fast.spef
  foreach corner {typ slow fast} {
    if {![file exists $out/rxdma_$corner.spef] || ![file size $out/rxdma_$corner.spef]} {
      error "handoff: no parasitics written for the $corner corner"
    }
  }
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/rxdma_$corner.spef
}
source $::env(BLOCK_DIR)/handoff_figures.tcl

# Timing model and the block's own port timing, one corner a session
# With several corners loaded, the fast model can take the slow corner's
# clock-to-output. The model is written from the hand-off constraints without
# the driving cell, which would otherwise be counted into every input arc,
# since the chip's own driver takes its place. The port delays are left out
# too, because they change nothing in the model and a delay with a reference
# pin can't be replaced afterwards.
if {$step in {slow fast}} {
  read_sdc $work/model_func.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name rxdma_$step $out/rxdma_$step.lib
  port_figures $::handoff_ports $work/block_$step.txt
  exit
}

# Constraints of one mode, resolved
# The project's constraints are read with both corners and propagated clocks
# and written back with every value resolved, each port delay with the
# register that it counts from, so that the copy needs nothing from the
# sign-off tools.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rxdma_$step.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $work/written_$step.sdc
slack_figures $work/slack_$step.txt

set file [open $work/written_$step.sdc]
set text [read $file]
close $file
set file [open $out/rxdma_$step.sdc w]
puts $file "# rxdma $step mode, resolved on the final database of this revision (ns, pF)"
puts -nonewline $file $text
close $file
if {$step eq "shift"} {
  exit
}

regsub -all -line {^(set_driving_cell|set_input_delay|set_output_delay|current_design) .*$} $text {} text
set file [open $work/model_func.sdc w]
puts $file $text
close $file

# Netlists, with and without supply pins
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/rxdma.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/rxdma_pg.v

# Abstract
write_abstract_lef -bloat_occupied_layers $out/rxdma.lef

# Wrapper that instantiates the timing model, for the model check
set block [ord::get_db_block]
set ports {}
set bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set ports $name [string tolower [$bterm getIoType]]
}
set file [open $work/model_top.v w]
puts $file "module rxdma_model_top ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $file "  $direction $range$name;"
}
set connections {}
foreach name [dict keys $ports] {
  lappend connections ".$name\($name\)"
}
puts $file "  rxdma u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file

# Pin order
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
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
      } elseif {$y <= [$die yMin] + 1000} {
        set edge south; set along $x
      } else {
        error "handoff: [$bterm getName] lies on no edge"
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
