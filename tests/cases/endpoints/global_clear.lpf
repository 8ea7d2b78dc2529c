LOCATE COMP "clk" SITE "P6";
LOCATE COMP "clear" SITE "A2";
LOCATE COMP "q[0]" SITE "B1";
LOCATE COMP "q[1]" SITE "B7";
LOCATE COMP "q[2]" SITE "B8";
LOCATE COMP "q[3]" SITE "B10";
LOCATE COMP "q[4]" SITE "B11";
LOCATE COMP "q[5]" SITE "C7";
LOCATE COMP "q[6]" SITE "C8";
LOCATE COMP "q[7]" SITE "C9";

FREQUENCY PORT "clk" 100 MHZ;
