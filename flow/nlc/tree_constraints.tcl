# Constraints after the clock tree

# Test enable in the flow's mode
# Each slice's view gives scan_en about 445 ps of setup, which is the slice's own enable tree,
# and the slice's flow times that tree with the whole cycle from its pin, so no cycle of 1.0 ns
# holds both levels' enable fanout. Sign-off holds scan_en by case analysis in both of its
# modes, and the enable changes between shift cycles of 10 ns. The flow's mode, which only this
# flow reads, therefore gives scan_en the shift clock's cycle as an input delay of -9 ns, and
# keeps the minimum at 0 so that its hold is repaired.
set_input_delay {*}[at_mean_arrival sym_clk] -max -9000 [get_ports scan_en]
