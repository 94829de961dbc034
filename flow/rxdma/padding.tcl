# Room beside clock gates and the largest buffers

# The coalescer's eight slot clock gates and the root buffer of each gated
# clock (sg13g2_buf_16) sat within 45 x 35 um at 92% cell area in run 48,
# where the route left Metal2 shorts between slot clocks and slot windows
# (run 45: three Metal2 spacing violations and two M2.b errors at the same
# place). Two sites on each side give their pins room. Legalization in every
# later stage keeps the padding.
set_placement_padding -masters {sg13g2_slgcp_1 sg13g2_buf_16} -left 2 -right 2
