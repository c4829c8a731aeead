source [file join [file dirname [info script]] padding.tcl]

# ROUTING LAYERS
# Signals stay on met1 to met4 and the tree above its leaves on met3 and met4. Capacity cuts
# of 0.6 and 0.45 on met1 and met2 moved the horizontal demand onto met3, which overflowed
# between the macro rows, so every layer keeps the platform's 0.2.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
