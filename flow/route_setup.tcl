# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Reserve 10% of met2 to met4 instead of the stock 20%. The rows along the macro edges that
# face the band have one vertical track or none left, and they overflow first.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2-met4 0.1
