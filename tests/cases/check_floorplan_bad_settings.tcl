# Wrong on purpose: the command port on the west edge and routing up to M7.
set pins_east {}
set pins_west {da_cmd_}
set max_route_layer M7
