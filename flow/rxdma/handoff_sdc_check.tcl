# Hand-off constraints read back in a fresh session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_DIR)/rxdma_$corner.spef
}
source $::env(BLOCK_DIR)/handoff_figures.tcl

set mode $::env(CHECK_MODE)
set name $::env(CHECK_NAME)
set sdc $::env(CHECK_SDC)
set work $::env(OBJECTS_DIR)/handoff
set failed 0

set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|proc)\s.*$} $text line] || [regexp -line {^.*/opt/.*$} $text line]} {
  puts "FAIL  standalone ($name): $line"
  set failed 1
}

read_sdc $sdc
slack_figures $work/readback_$name.txt

proc load_figures {file_name} {
  set file [open $file_name]
  set figures {}
  foreach line [split [string trim [read $file]] \n] {
    dict set figures [lrange $line 0 3] [lindex $line 4]
  }
  close $file
  return $figures
}
set written [load_figures $work/slack_$mode.txt]
set read_back [load_figures $work/readback_$name.txt]
if {![dict size $written]} {
  puts "FAIL  figures ($name): the session that wrote the constraints left no slack"
  set failed 1
}
foreach key [lsort -unique [concat [dict keys $written] [dict keys $read_back]]] {
  set before [expr {[dict exists $written $key] ? [dict get $written $key] : "missing"}]
  set after [expr {[dict exists $read_back $key] ? [dict get $read_back $key] : "missing"}]
  if {$before eq $after} {
    puts "PASS  $name $key $before"
  } elseif {[string is double -strict $before] && [string is double -strict $after]
            && abs($before - $after) < 0.0005} {
    puts "PASS  $name $key $before read back as $after"
  } else {
    puts "FAIL  $name $key $before read back as $after"
    set failed 1
  }
}

if {!$failed} {
  puts "handoff_sdc_check ($name): all passed"
}
