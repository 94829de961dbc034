# Timing model against the block's own port timing at one corner

set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set margin $::env(CHECK_MARGIN)

read_liberty $::env(CHECK_MODEL)
read_verilog $work/model_top.v
link_design rxdma_model_top
read_sdc $work/model_func.sdc
source $::env(BLOCK_DIR)/handoff_figures.tcl
port_figures $::handoff_ports $work/model_$corner.txt

proc load_figures {file_name} {
  set file [open $file_name]
  set figures {}
  foreach line [split [string trim [read $file]] \n] {
    dict set figures [lindex $line 0] [lindex $line 2] [lindex $line 3]
  }
  close $file
  return $figures
}
set block [load_figures $::env(CHECK_BLOCK)]
set model [load_figures $work/model_$corner.txt]

# A model that asks less of the chip than the block needs hides a miss at the
# chip, so only that side fails.
set failed 0
set table [open $work/model_$corner.rst w]
puts $table [format "%-18s %-20s %8s %8s %8s" port figure block model diff]
foreach {port clock} $::handoff_ports {
  if {![dict exists $block $port] || ![dict exists $model $port]} {
    puts "FAIL  $port: no figure"
    set failed 1
    continue
  }
  dict for {name value} [dict get $block $port] {
    set other [dict get $model $port $name]
    set diff [expr {$other - $value}]
    set line [format "%-18s %-20s %8.3f %8.3f %+8.3f" $port $name $value $other $diff]
    puts $table $line
    set optimistic [expr {$name eq "clock_to_output_min" ? $diff : -$diff}]
    if {$optimistic > $margin} {
      puts "FAIL  $line"
      set failed 1
    } else {
      puts "PASS  $line"
    }
  }
}
close $table

if {!$failed} {
  puts "handoff_model_check ($corner): all within $margin ns"
}
