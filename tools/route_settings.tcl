# Routing settings of the router

# Give the bank buses their layer range
set_net_routing -layers $bank_layers [get_nets $bank_nets]
