# Deliberate test fault: the cut controller's PLL clock gate is enabled for good, so PLL pulses run on through shift.
/u_pll_gate\.u_cell /s/\.ENA([^)]*)/.ENA(1'b1)/
