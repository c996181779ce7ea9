# Before global routing

# Signals stay on M2 to M7, and the clock tree on M5 and M6.
set_routing_layers -signal M2-M7 -clock M5-M6
