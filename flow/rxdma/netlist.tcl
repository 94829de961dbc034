# Netlist changes ahead of sizing the core

# The ABC buffers go first, so that the core is sized from the cells that stay.
remove_buffers

# Scan flops replace the plain ones before the power grid exists, because
# scan_replace fails on a database that has one.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# The floorplan step gives every tied pin a tie cell of its own after the
# core is placed (more than ten thousand here, on the unused reset pins and
# SRAM test ports). Their area is reported, because the starting
# utilization of the frozen outline counts them.
set cell_area 0.0
set tie_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "sg13g2_tie*" [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      set loads [expr {[llength [$net getITerms]] - 1}]
      set tie_area [expr {$tie_area + max(0, $loads - 1) * $area}]
    }
  }
}
puts [format "Cells %.0f um2 before tie cells, %.0f um2 of tie cells to come" \
  [expr {$cell_area / 1e6}] [expr {$tie_area / 1e6}]]
