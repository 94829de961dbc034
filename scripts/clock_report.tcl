# Clock tree figures at one corner: register skew and insertion delay, SRAM early branch, arbiter leaf

# Limits by corner
# Every register must arrive within 0.30 ns of its clock's mean, sign-off's
# bar for port registers in a block without SRAMs, which we apply to every
# register. The SRAM clock pins must lead that mean by the early branch of
# the floorplan specification (Clocks): 0.8 ns at the slow corner, where
# data-pin hold needs at least 0.63 ns, and about 0.36 ns at the fast corner,
# where it needs at least 0.23 ns. The tag RAMs lead by 1.0 ns at the slow
# corner and about 0.45 ns at the fast one, which lends time to the tag
# compare.
set limits {
  slow {register_spread 0.30 early_min 0.70 early_max 0.90 tag_min 0.90 tag_max 1.10}
  fast {register_spread 0.30 early_min 0.25 early_max 0.50 tag_min 0.30 tag_max 0.60}
}
# Revision B0 adds five flops to the SGL bank arbiter on its existing leaves.
set arbiter_leaf_max 3

set corner $::env(CHECK_CORNER)
if {![dict exists $limits $corner]} { error "no limits for corner $corner" }
set limit [dict get $limits $corner]

foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set failures 0
proc verdict {ok name detail} {
  puts [format "%-5s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc ns {value} { return [format "%.3f" $value] }

# Rising-edge arrival midway between early and late, so that the 5% derates
# cancel. A pin that no clock reaches has no arrival.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} { return "" }
  return [expr {($late + $early) / 2.0}]
}

set block [ord::get_db_block]
report_wns > /dev/null

# Sinks by clock
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $sram_pins] == 0} { error "no SRAM clock pin in the database" }

set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend arrivals $time }
  }
  if {[llength $arrivals] == 0} {
    verdict 0 "registers ($name)" "no register reached by the clock"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {max($high - $mean, $mean - $low)}]
  dict set summary $name $mean
  puts "clock $name corner $corner registers [llength $arrivals] insertion_mean [ns $mean]\
    min [ns $low] max [ns $high] skew [ns [expr {$high - $low}]]"
  verdict [expr {$spread <= [dict get $limit register_spread]}] "register_spread ($name)" \
    "[ns $spread] ns from the mean of [ns $mean], limit [dict get $limit register_spread]"
}

# SRAM early branch
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set time [arrival $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    verdict 0 "sram_early $name" "not on one clock tree"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  if {![dict exists $summary $clock]} {
    verdict 0 "sram_early $name" "clock $clock has no registers to compare with"
    continue
  }
  set early [expr {[dict get $summary $clock] - $time}]
  set low [dict get $limit early_min]
  set high [dict get $limit early_max]
  if {[string match $::env(RXDMA_TAG_RAMS) [string range $name 0 [expr {[string last / $name] - 1}]]]} {
    set low [dict get $limit tag_min]
    set high [dict get $limit tag_max]
  }
  puts "sram $name clock $clock corner $corner arrival [ns $time] early [ns $early]"
  verdict [expr {$early >= $low && $early <= $high}] "sram_early $name" "[ns $early] ns, limit $low to $high"
}

# Arbiter leaves
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match $::env(RXDMA_ARBITER_CELLS) [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  incr leaf_count
  set net [$clock getNet]
  if {$net eq "NULL"} {
    verdict 0 "arbiter_leaf [$inst getName]" "clock pin unconnected"
    continue
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  verdict [expr {$sinks <= $arbiter_leaf_max}] "arbiter_leaf [$inst getName]" \
    "leaf [$net getName] drives $sinks sinks, limit $arbiter_leaf_max"
}
if {$leaf_count == 0} { verdict 0 "arbiter_leaf" "no flop matches $::env(RXDMA_ARBITER_CELLS)" }

if {$failures} {
  puts "clock_report ($corner): $failures failed"
  exit 1
}
puts "clock_report ($corner): all passed"
