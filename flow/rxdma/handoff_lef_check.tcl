# Abstract: every port a pin, supply pins on TopMetal1, obstructions

set file [open $::env(CHECK_LEF)]
set text [read $file]
close $file
set failed 0

set pins {}
set name ""
foreach line [split $text \n] {
  if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} {
    dict set pins $name ""
  } elseif {$name ne "" && [string trim $line] eq "END $name"} {
    set name ""
  } elseif {$name ne ""} {
    dict append pins $name "[string trim $line]\n"
  }
}

foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    puts "FAIL  supply $name: no pin"
    set failed 1
  } elseif {![regexp "\\mUSE $use ;" [dict get $pins $name]]} {
    puts "FAIL  supply $name: not USE $use"
    set failed 1
  } elseif {![regexp {LAYER TopMetal1 ;\nRECT} [dict get $pins $name]]} {
    puts "FAIL  supply $name: no shape on TopMetal1"
    set failed 1
  } else {
    puts "PASS  supply $name: USE $use on TopMetal1"
  }
}

set file [open $::env(CHECK_PINS)]
gets $file
set missing {}
set count 0
while {[gets $file line] >= 0} {
  set port [lindex [split $line ,] 1]
  incr count
  if {![dict exists $pins $port] || ![regexp {USE SIGNAL ;} [dict get $pins $port]]} {
    lappend missing $port
  }
}
close $file
if {!$count || [llength $missing]} {
  puts "FAIL  signal pins: [llength $missing] of $count missing or not signals ([lrange $missing 0 4])"
  set failed 1
} else {
  puts "PASS  signal pins: all $count"
}

if {![regexp {\n\s*OBS\n.*LAYER Metal5 ;} $text]} {
  puts "FAIL  obstructions: none on Metal5"
  set failed 1
} else {
  puts "PASS  obstructions"
}

if {!$failed} {
  puts "handoff_lef_check: all passed"
}
