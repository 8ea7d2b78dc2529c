FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 125 MHZ;
