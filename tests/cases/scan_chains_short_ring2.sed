# Deliberate test fault: the list drops the last stage of chain ring2, so the list is one stage shorter than the netlist's chain.
/^ring2 ring 811 /d
