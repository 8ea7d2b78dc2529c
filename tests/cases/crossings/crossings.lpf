LOCATE COMP "clk_a" SITE "P6";
LOCATE COMP "clk_b" SITE "P27";

FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 125 MHZ;
