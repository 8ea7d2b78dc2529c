module modinv839 (
    input  wire       clk,
    input  wire       rst,
    input  wire       start,
    input  wire [9:0] value,
    output reg        busy,
    output reg        done,
    output reg  [9:0] inverse
);

    // walk the multiples of value until one is 1 mod 839, at most 838 steps
    reg [9:0] step;
    reg [9:0] product;
    reg [9:0] count;

    // Both sums are formed side by side and the sign of the second picks one,
    // because the add and the compare with 839 in series were two carry chains.
    reg  [10:0] step_less;
    wire [9:0]  sum = product + step;
    wire [10:0] wrapped = {1'b0, product} + step_less;
    wire [9:0]  reduced = wrapped[10] ? sum : wrapped[9:0];
    wire        in_range = (value != 10'd0) && (value < 10'd839);

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= in_range;
                done <= ~in_range;
            end else if (busy && product == 10'd1) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // the walk is loaded at start and read only with done, so it carries no reset
    always @(posedge clk) begin
        if (start) begin
            inverse   <= 10'd0;
            step      <= value;
            step_less <= {1'b0, value} - 11'd839;
            product   <= value;
            count     <= 10'd1;
        end else if (busy) begin
            if (product == 10'd1) begin
                inverse <= count;
            end else begin
                product <= reduced;
                count   <= count + 10'd1;
            end
        end
    end

endmodule
