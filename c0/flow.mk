# C0 flow targets
