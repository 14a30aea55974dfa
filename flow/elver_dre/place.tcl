# Top placement
#
# The top runs the shared placement stage (flow/scripts/place.tcl) with its own global placement.
# At the lane's density of 0.62 the top's logic, 19% of the room that the lanes and the
# descriptor macro leave, packed into the spine's western two thirds, and the global router then
# took nets in the crossbar around the crowded middle: an INVx1 whose net had 11 pins within
# 17 x 10 um took 1,361 ps at SS on the routed wires, and setup ended at -1,049.6 ps (run r19).
# Run r20 first placed the top at a density of 0.45 with the placer's routability mode: its
# congestion estimate grew the cells by 272%, the logic spread over the whole spine, the head
# column and the channels, and setup at placement fell from +88.1 ps to -475.0 ps on the ingress
# FIFOs' own wires. The top now places at 0.55 without that mode: the crossbar's pins stand about
# an eighth less dense than in run r19, while each FIFO stays compact, and the global-route stage
# repairs the nets that the router still takes around (flow/elver_dre/grt.tcl).

set top_density 0.55

# The shared stage's one global_placement call takes the top's settings
rename ::global_placement ::global_placement_shared
proc ::global_placement {args} {
  global top_density
  puts "Top global placement: density $top_density, timing driven (shared call: $args)"
  ::global_placement_shared -timing_driven -density $top_density \
    -pad_left 1 -pad_right 1
}

# Buffer the outputs too
# The shared stage buffers every input port. The top's placement of run r23, which runs r25 and r27
# still used, predates that, and sign-off counted 2,922 of its 3,280 ports meeting logic with no
# buffer between, inputs and outputs alike (run r27). Here the shared stage's buffer_ports call
# also puts a buffer in front of every output port.
rename ::buffer_ports ::buffer_ports_shared
proc ::buffer_ports {args} {
  ::buffer_ports_shared {*}$args
  puts "Top: buffer every output port as well"
  ::buffer_ports_shared -outputs -buffer_cell BUFx2_ASAP7_75t_R
}

source [file join [file dirname [info script]] .. scripts place.tcl]
