LOCATE COMP "dsp_clk" SITE "P6";
LOCATE COMP "arst" SITE "C1";
LOCATE COMP "d[0]" SITE "A2";
LOCATE COMP "d[1]" SITE "A3";
LOCATE COMP "d[2]" SITE "A4";
LOCATE COMP "d[3]" SITE "A5";
LOCATE COMP "d[4]" SITE "A7";
LOCATE COMP "d[5]" SITE "A8";
LOCATE COMP "d[6]" SITE "A9";
LOCATE COMP "d[7]" SITE "A10";
LOCATE COMP "q[0]" SITE "B1";
LOCATE COMP "q[1]" SITE "B7";
LOCATE COMP "q[2]" SITE "B8";
LOCATE COMP "q[3]" SITE "B10";
LOCATE COMP "q[4]" SITE "B11";
LOCATE COMP "q[5]" SITE "C7";
LOCATE COMP "q[6]" SITE "C8";
LOCATE COMP "q[7]" SITE "C9";

FREQUENCY PORT "dsp_clk" 100 MHZ;
