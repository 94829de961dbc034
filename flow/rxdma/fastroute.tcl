# Global routing layers and capacity

# Every signal pin of an SRAM is on Metal2 at its channel edge, and only
# Metal5 crosses an SRAM, so the east wing's channels open only at their two
# ends. A net between two channels of one stack (the fill data and the way
# bit to both SGL pairs, for instance) must leave by an end, go north or
# south in the spine or the east strip, and enter the other channel. With
# 0.3, 0.5, 0.15 and 0.15 the route after run 26's tree stalled at about
# 3,000 overflow after 25 iterations, nearly all of it nets laid over the
# tag and SGL macros because the channel mouths (Metal3) and the detours at
# the stack ends (Metal2) were full. With 0.2, 0.1, 0.1 and 0.1 the same
# database routed with no overflow in 5 minutes; 0.3, 0.2, 0.15 and 0.15
# still had 203 after 10 iterations and did not converge in 25.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set_routing_layers -signal Metal2-Metal5

# Half the Metal2 capacity is held back over one area of the spine, x 1,100
# to 1,490 um and y 1,250 to 1,500 um, where the through-bus corridor crosses
# the SGL cache's entry and fill logic and meets the tag channel's west mouth.
# Run 32's guides there carried 2.6 times the Metal2 length per area of the
# west wing's logic and ended run 29's detailed route with 3,258 of its 3,350
# violations. With the reserve up to x = 1,425 um the global route still had
# no overflow and the route's first two passes ended with 81,098 and 43,732
# violations against 82,620 and 47,581 (run 34). Taken east to the tag
# macros' keep-out (run 37), it cut the Metal2 guide area at the tag mouth by
# 23%, where run 35's route left 158 of its 515 violations.
set_global_routing_region_adjustment {1100 1250 1490 1500} -layer Metal2 -adjustment 0.5

# The same below the south-east corner of ctx_ram1, where the context, parking
# and translator nets turn north into the spine. Run 35's route left 292 of
# its 515 violations there, and the reserve cut the Metal2 guide area by 30%
# (run 37). A reserve must stay clear of every macro and its keep-out,
# because the router then hands the macro's blocked Metal2 back as capacity.
set_global_routing_region_adjustment {880 1440 1000 1505} -layer Metal2 -adjustment 0.5
