# Before detailed placement

# Some buffers that repair_design adds come without supply connections.
global_connect
