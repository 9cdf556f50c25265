# Deliberate fault: each crossing is bounded to the capturing period again, as before the skew target, so core_clk pointers get 1000 ps into ring_clk stages
s/get_clocks \$launch\] period\], 1000\.0) - \$crossing_skew}/get_clocks $capture] period], 1000.0)}/
