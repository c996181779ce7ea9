# C0 power targets
