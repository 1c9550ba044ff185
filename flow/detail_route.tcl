# Detailed routing along the global routes, with antenna repair

source flow/load.tcl
source flow/backend.tcl

read_db $out/7_1_global_route.odb
set reports $out/reports
set_thread_count $::env(THREADS)

# Signals route on the layers of the global routes. Metal1 serves the
# cells' pins only.
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
route_in_detail 7_route routed
