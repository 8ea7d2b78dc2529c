`timescale 1ns/1ps

// every correlation transform is logged, found by the core's own ports
module transform_probe #(
    parameter int LOG2N = 10,
    parameter int INVERSE = 0
) (
    input wire clk,
    input wire out_valid,
    input wire out_last
);

    if (INVERSE == 1 && LOG2N == 10) begin : counting
        always @(posedge clk)
            if (out_valid && out_last)
                $fwrite(tb_log::fd, "%0.3f transform %m\n", $realtime);
    end

endmodule

bind fft_r22sdf transform_probe #(.LOG2N(LOG2N), .INVERSE(INVERSE)) probe (
    .clk      (clk),
    .out_valid(out_valid),
    .out_last (out_last)
);

// the design drives sdram_dq while the tristate registers of its pads are clear
module pad_probe (
    input wire tristate
);

    always @(tristate)
        tb_board::sdram_dq_driven = tristate == 1'b0;

endmodule

`ifndef NETLIST_SMOKE
bind sdram_pads pad_probe dq_probe (.tristate(data_pin[0].tristate));
`endif
