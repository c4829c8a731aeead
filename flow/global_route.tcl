source [file join [file dirname [info script]] padding.tcl]

# ROUTING LAYERS
# Signals stay on met1 to met4 and the tree above its leaves on met3 and met4. Capacity cuts
# of 0.6 and 0.45 on met1 and met2 moved the horizontal demand onto met3, which overflowed
# between the macro rows. With the macro strips fenced, the platform's 0.2 left 1,418 overflows
# and 0.1 left 152, all in the strips and channels at the east macros, where the router detoured
# over the macros; 0.05 routed with none, at 24% met2 and 12% met3 usage.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.05
