# C0 bench targets
