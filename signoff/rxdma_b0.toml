# Receive DMA block, revision B0: the wait counter of the SGL bank arbiter, as
# an ECO on the routed A0 layout
include = ["signoff/rxdma_b0.limits.toml", "signoff/rxdma.sources.toml"]
design = "eco/b0/design.json"

# Build folders of the A0 layout and of the ECO
[vars]
a0 = "build/rxdma/results/ihp-sg13g2/rxdma/base"
b0 = "build/b0"

[files]
synth = "$b0/synth/results/ihp-sg13g2/rxdma/base/1_2_yosys.v"
odb = "$b0/results/ihp-sg13g2/rxdma/base/6_final.odb"
gds = "$b0/results/ihp-sg13g2/rxdma/base/6_final.gds"

# Macros, clock tree, power grid and pins stay as A0 has them. TopMetal1 and
# its vias carry only the grid.
[frozen]
start = "$a0/6_final.odb"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_core.u_sgl_cache.u_arbiter.wait_count*"]
reason = "the five flops of the B0 wait counter are new sinks of the arbiter's clock leaf, which the A0 tree built with room for them"

[[mode]]
name = "func"
sdc = ["constraints/rxdma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdma_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Reset release with scan_mode set; the main bench holds scan_mode low
[[extra_bench]]
top = "rxdma_scan_reset_tb"
files = ["tb/rxdma_scan_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# PCIe resets alone at random points of interleaved traffic, each followed by a
# beat in the first cycle that fc_rx_ready is high again, line fills during
# long bursts of hits on one bank pair, and a PCIe reset while a data frame
# waits behind a configuration operation
[[extra_bench]]
top = "rxdma_tb"
files = ["model/rxdma_model.sv", "tb/rxdma_handshake_check.sv", "tb/rxdma_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+test=pcie_stress +seed=1", "+test=pcie_stress +seed=2", "+test=pcie_stress +seed=3",
            "+test=pcie_stress +seed=4", "+test=pcie_stress +seed=7", "+test=pcie_stress +seed=15",
            "+test=fill_starve +seed=1", "+test=fill_starve +seed=2", "+test=fill_starve +seed=3",
            "+test=resume_flush +seed=1", "+test=resume_flush +seed=2"]

# A held frame whose line read fails in the cycle it resumes, then the next
# held frame, at two phases of the PCIe clock
[[extra_bench]]
top = "rxdma_held_drop_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_held_drop_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+pcie_phase_ns=0.1", "+pcie_phase_ns=3.9"]

# A failed line read beside another exchange's replay, a repeated context
# read, and a data frame that ends a configuration frame at the edge of a
# PCIe-reset flush
[[extra_bench]]
top = "rxdma_exchange_cases_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_exchange_cases_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+case=failed_read", "+case=failed_read +pcie_phase_ns=5.7", "+case=failed_read_timeout",
            "+case=failed_read_second_frame", "+case=failed_read_first_byte", "+case=context_read",
            "+case=reset_flush", "+case=reset_flush_short", "+case=reset_flush_ended"]

# Every link tag lost to reads that are never answered, then five misses and
# a STATUS read, at two phases of the PCIe clock
[[extra_bench]]
top = "rxdma_lost_reads_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_lost_reads_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+pcie_phase_ns=0.1", "+pcie_phase_ns=3.9"]

# Frame and beat rates on hits where frames change SGL entries: entries of
# 16 bytes and more, an 8- or 12-byte entry for every one-beat frame, long
# frames over 8- to 48-byte entries, buffers of 64, 96, 128, 136 and 264
# bytes 4 KB apart and 64-byte buffers 4,128 bytes apart, a first frame in
# the last entry of its line, and buffers or entries that are no multiple of 8
[[extra_bench]]
top = "rxdma_entry_rate_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_entry_rate_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+case=entry_change +pcie_phase_ns=1.3", "+case=frame_per_entry +pcie_phase_ns=1.3",
            "+case=short_entry +pcie_phase_ns=1.3", "+case=separate_buffer +pcie_phase_ns=1.3",
            "+case=separate_buffer_264 +pcie_phase_ns=1.3", "+case=separate_buffer_4128 +pcie_phase_ns=1.3",
            "+case=separate_buffer_96 +pcie_phase_ns=1.3", "+case=separate_buffer_136 +pcie_phase_ns=1.3",
            "+case=late_start_16 +pcie_phase_ns=1.3", "+case=late_start_8 +pcie_phase_ns=1.3",
            "+case=unaligned_buffer_4096 +pcie_phase_ns=1.3", "+case=unaligned_buffer_512 +pcie_phase_ns=1.3",
            "+case=odd_entry_12 +pcie_phase_ns=1.3", "+case=unaligned_entry_16 +pcie_phase_ns=1.3"]

# Frame and beat rates on hits with frames of several exchanges in turn, back
# to back, a long frame that starts late in its line behind another
# exchange's frame, at line rate after a write stall or a context write, two
# new exchanges that both start in entry 3 of 16- or 12-byte entries, pairs
# of short frames behind another exchange's long frame, and the prefetch
# after a cursor that reached a line's last entry with no walk reading it
[[extra_bench]]
top = "rxdma_turn_rate_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_turn_rate_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+case=turn_entry_16", "+case=turn_entry_8", "+case=turn_entry_512", "+case=turn_large_entry",
            "+case=long_turns", "+case=long_turns_24", "+case=long_turns_20", "+case=four_turns", "+case=three_turns",
            "+case=four_turns_8",
            "+case=late_turn_16", "+case=late_turn_8", "+case=write_stall", "+case=write_stall_4096",
            "+case=write_stall_four", "+case=context_write", "+case=context_write_four", "+case=late_both_16",
            "+case=late_both_12", "+case=queued_pairs", "+case=skipped_prefetch"]

# Host addresses of writes whose upper address bits change: across a core
# reset alone, behind long writes on a slowed link, and with a core reset at
# each of 24 points after two short writes. Then a core reset while a write
# request waits on a stalled link, which afterwards takes beats at once or
# at random; and a full window whose write waits for the descriptor FIFO
# while the next entry starts that window again. Then the quarter and half
# regions of the write buffer: a merge that waits for a quarter or a half
# while its slot expires, frames that rejoin offset row 4 or 8, the stream's
# wait for a half once the queued writes have drained (at the default slot
# count here), a word with byte 127 while every slot waits for room, a
# buffer right after a write ended by its entry, End_Sequence in the cycle
# after a full window, and byte 127 joining an expired write without room, and a 60-byte write whose last beat has no wr_ram0 dword while another write
# opens in quarter 0
[[extra_bench]]
top = "rxdma_write_address_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_write_address_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+case=reset_parts", "+case=early_issue", "+case=reset_retire", "+case=held_write_reset",
            "+case=held_write_reset_random", "+case=full_window_wait", "+case=quarter_wait", "+case=half_wait",
            "+case=row_rejoin", "+case=region_stall", "+case=full_slots", "+case=adjacent_end",
            "+case=close_after_full", "+case=expired_join",
            "+case=last_row_collision"]

# A read ahead that misses, then back-to-back frames of another exchange,
# with and without a core reset between them
[[extra_bench]]
top = "rxdma_ahead_miss_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_ahead_miss_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+case=exchange_change", "+case=core_reset"]

# SGL walks across frames: context writes, evictions and resets between
# frames, read-ahead misses, the SGL end, shared lists, small and empty
# entries
[[extra_bench]]
top = "rxdma_entry_walk_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_entry_walk_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+case=context_write", "+case=evict", "+case=ahead_miss", "+case=sgl_end", "+case=resets",
            "+case=shared", "+case=small", "+case=random +seed=1", "+case=random +seed=2",
            "+case=random +seed=3", "+case=random +seed=4", "+case=ahead_way"]

# Exchanges whose SGL lines share cache sets: hits queued on both ways of the
# set that a waiting line needs, behind a held frame, and four exchanges
# sending minimum frames in turn over lists that share 32 sets
[[extra_bench]]
top = "rxdma_set_conflict_tb"
files = ["model/rxdma_model.sv", "tb/directed/rxdma_set_conflict_tb.sv", "tb/rxdma_write_buffer_check.sv"]
plusargs = ["+case=queued_hits", "+case=turns"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Ports that the specification gives no budget: the scan ports sit on the west
# edge beside the frame stream and take its budget in both modes.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

# Clock and reset pins are driven like the other inputs.
[[timing.port]]
name = "core_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pcie_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pcie_rst_n"
driver = "sg13g2_buf_2"

# In scan shift the functional ports carry no traffic; their budgets are held
# to the tightest functional one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

# SGL line reads are 64-byte aligned, so the low six address bits are tied
# to zero (interface, PCIe read requests).
[[allow]]
what = "constant_output"
names = ["pcie_rd_addr[0]", "pcie_rd_addr[1]", "pcie_rd_addr[2]", "pcie_rd_addr[3]",
         "pcie_rd_addr[4]", "pcie_rd_addr[5]"]
reason = "pcie_rd_addr carries the host address of a 64-byte SGL line, whose bits 5:0 are zero"

# Clock-domain crossings (specification, clocks and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_crossings.u_completions.read_gray", "u_crossings.u_completions.write_gray",
        "u_crossings.u_completions.read_binary[4]", "u_crossings.u_completions.write_binary[4]",
        "u_crossings.u_descriptors.read_gray", "u_crossings.u_descriptors.write_gray",
        "u_crossings.u_descriptors.read_binary[5]", "u_crossings.u_descriptors.write_binary[5]",
        "u_crossings.u_requests.read_gray", "u_crossings.u_requests.write_gray",
        "u_crossings.u_requests.read_binary[2]", "u_crossings.u_requests.write_binary[2]"]
reason = "Gray read and write pointers of the three crossing FIFOs; the top bit of each Gray pointer equals the binary pointer's, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossings.u_core_control.request", "u_crossings.u_core_control.acknowledge",
        "u_crossings.u_core_control.down", "u_crossings.u_pcie_control.request",
        "u_crossings.u_pcie_control.acknowledge", "u_crossings.u_pcie_control.down"]
reason = "request, acknowledge and down levels of the handshake that takes the crossings down and up around a reset of either domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie.busy", "u_pcie.u_reader.retired", "u_registers.cpl_timeout"]
reason = "PCIe busy level and one level per retired read tag into the core; completion timeout bits into the PCIe side, taken after two equal samples"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_resets.u_core_sync.stage1", "u_resets.u_core_sync.stage2"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["pcie_rst_n"]
to = ["u_resets.u_pcie_sync.stage1", "u_resets.u_pcie_sync.stage2"]
reason = "PCIe reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_resets.u_core_sync.stage2", "u_resets.u_pcie_sync.stage2"]
reason = "each domain sees the other's reset through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_crossings.u_descriptors.g_entry[*].word", "u_crossings.u_requests.g_entry[*].word",
        "u_crossings.u_completions.g_entry[*].word"]
reason = "FIFO entry words, held from their write until the read side's synchronized copy of the write pointer shows them"

# The specification's limit of 150 cells added or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150
