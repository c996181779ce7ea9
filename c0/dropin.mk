# C0 dropin targets
