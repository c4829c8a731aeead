source [file join [file dirname [info script]] padding.tcl]

# ROUTING LAYERS
# Signals stay on met1 to met4 and the tree above its leaves on met3 and met4. The cuts
# leave met1 to the cells' pins and move horizontal runs onto met3, so that the global
# route is one the detailed router can follow. With 0.05 on every layer (run P1) the global
# route put 32% of met1 to use and detailed routing stalled at over 100,000 met1 shorts.
# With the register-only strips, 0.45, 0.35, 0.1 and 0.1 routed a trial placement at a
# density of 0.22 with no overflow; 0.6, 0.45, 0.15 and 0.15 overflowed.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
