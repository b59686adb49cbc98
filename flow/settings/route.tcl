# Metal2 carries the pin access and keeps a large derating. Every north-south
# wire within the column's width runs in the strips beside it, so Metal4 is
# derated by only 5%.
set settings(routing_adjustment) {Metal2 0.5 Metal3 0.5 Metal4 0.05 Metal5 0.15}
set settings(congestion_iterations) 10
set settings(antenna_cell) sg13g2_antennanp
set settings(route_iterations) 30

