# Checks on the placed database that stop CI

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)

# Every mode's constraints; a name that matches nothing shows as an STA
# warning, which the make target counts in this session's log.
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
puts "Reading constraints"
read_sdc $::env(PROJECT_DIR)/constraints/rxdma_$mode.sdc
puts "Constraints read"
estimate_parasitics -placement

# Unconstrained endpoints
set report $::env(REPORTS_DIR)/ci_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
verdict "constrained ($mode)" [expr {$text eq ""}] [expr {$text eq "" ? "check_setup clean" : [lindex [split $text "\n"] 0]}]

if {$mode eq "func"} {
  # Macros: inside the core, on the manufacturing grid, fixed, no overlap
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set bad {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend bad "[$inst getName] off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend bad "[$inst getName] [$inst getPlacementStatus]" }
  }
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b} continue
      set p [$a getBBox]
      set q [$b getBBox]
      if {min([$p xMax], [$q xMax]) > max([$p xMin], [$q xMin]) && min([$p yMax], [$q yMax]) > max([$p yMin], [$q yMin])} {
        lappend bad "[$a getName] overlaps [$b getName]"
      }
    }
  }
  verdict macro_placement [expr {![llength $bad] && [llength $macros] == 14}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $macros] SRAMs legal"}]

  # Supply pins: each on a net of its kind. Cells are not on their rows yet
  # after global placement, so each grid is traced with the fixed SRAMs only.
  set bad {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend bad "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  verdict supply_pins [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] unconnected: [join [lrange $bad 0 4] {, }]" : "every supply pin on its net"}]
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt} message]
    verdict "grid $net" [expr {!$failed}] [expr {$failed ? $message : "pins, stripes, straps and SRAM pins connected"}]
  }
}

if {$failures} {
  puts "ci_checks ($mode): $failures failed"
  exit 1
}
puts "ci_checks ($mode): all passed"
