`timescale 1ns/1ps

module tb_modinv;

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg        start = 1'b0;
    reg  [9:0] value = 10'd0;
    wire       busy;
    wire       done;
    wire [9:0] inverse;

    always #4 clk = ~clk;

    modinv839 dut (
        .clk     (clk),
        .rst     (rst),
        .start   (start),
        .value   (value),
        .busy    (busy),
        .done    (done),
        .inverse (inverse)
    );

    integer u;
    integer errors = 0;
    integer checks = 0;
    integer waited;
    integer longest = 0;

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        for (u = 0; u < 1024; u = u + 1) begin
            @(posedge clk);
            value <= u[9:0];
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            waited = 0;
            while (!done && waited < 2000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (waited > longest)
                longest = waited;
            checks = checks + 1;
            if (!done) begin
                errors = errors + 1;
                $display("ERROR u=%0d no answer", u);
            end else if (u >= 1 && u <= 838 && (u * inverse) % 839 != 1) begin
                errors = errors + 1;
                $display("ERROR u=%0d inverse %0d", u, inverse);
            end else if ((u == 0 || u > 838) && inverse != 10'd0) begin
                errors = errors + 1;
                $display("ERROR u=%0d out of range gave %0d", u, inverse);
            end
        end
        $display("longest answer %0d cycles", longest);
        if (errors == 0 && checks == 1024)
            $display("RESULT PASS modinv checks %0d", checks);
        else
            $display("RESULT FAIL modinv errors %0d checks %0d", errors, checks);
        $finish;
    end

endmodule
