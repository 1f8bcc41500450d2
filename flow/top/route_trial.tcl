# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# A trial on the placed top, to see that the strips and channels hold their wires. Nothing is kept.
global_route -verbose -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt
