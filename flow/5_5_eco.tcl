# Third round of the timing ECO
# It repeats the round once more on the second round's routed layout. A third round tried by hand on route-7's
# final layout took setup from -27.0 ps to -10.1 ps at sign-off, with 57 cells and 150 rerouted nets.

set eco_input 5_4_eco
set eco_output 5_5_eco
source $::env(RXE_ROOT)/flow/5_3_eco.tcl
