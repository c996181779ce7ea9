# Yosys, after the RTL is read

# The RTL marks its kit cells (clock gates, tie cells) with keep and
# dont_touch = "true". OpenROAD's netlist reader takes dont_touch for a
# number and stops on the string, and the clock tree builder stops on a
# dont_touch clock gate, so that attribute is dropped. keep holds the cells
# through synthesis.
setattr -unset dont_touch
