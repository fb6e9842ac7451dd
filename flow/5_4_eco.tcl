# Second round of the timing ECO
# It repeats the first round on that round's routed layout, whose new and rerouted nets now have extracted
# wires: in route-6, a second round by hand halved setup and slew misses and met the insertion limit and hold.

set eco_input 5_3_eco
set eco_output 5_4_eco
source $::env(RXE_ROOT)/flow/5_3_eco.tcl
