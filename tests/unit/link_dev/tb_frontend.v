`timescale 1ps/1ps
module tb_frontend;

  reg link_clk = 1'b0;
  reg dsp_clk = 1'b0;
  reg link_arst = 1'b1;
  reg dsp_arst = 1'b1;
  wire link_rst, dsp_rst;

  always #4069 link_clk = ~link_clk;
  always #4444 dsp_clk = ~dsp_clk;

  reset_sync link_reset (.clk(link_clk), .arst(link_arst), .rst(link_rst));
  reset_sync dsp_reset (.clk(dsp_clk), .arst(dsp_arst), .rst(dsp_rst));

  reg         sample_valid = 1'b0;
  reg  [63:0] sample_i = 64'd0;
  reg  [63:0] sample_q = 64'd0;
  reg         sample_marker = 1'b0;
  reg         retune_load = 1'b0;
  reg  [31:0] retune_freq = 32'd0;
  reg  [31:0] retune_drift = 32'd0;
  reg  [11:0] retune_index = 12'd0;
  wire        retune_applied;
  reg         fifo_rd_en = 1'b0;
  wire [34:0] fifo_rd_data;
  wire        fifo_rd_empty;

  frontend dut (
    .link_clk(link_clk), .link_rst(link_rst),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_marker(sample_marker),
    .retune_load(retune_load), .retune_freq(retune_freq), .retune_drift(retune_drift),
    .retune_index(retune_index), .retune_sequence(4'd0), .retune_applied(retune_applied),
    .retune_applied_sequence(), .retune_applied_busy(1'b0),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .fifo_rd_en(fifo_rd_en), .fifo_rd_data(fifo_rd_data), .fifo_rd_empty(fifo_rd_empty));

  // stimulus: {marker, I of streams 3..0, Q of streams 3..0} per link sample
  // retunes: {sample after which the request arrives, f, d, n_apply}
  reg [128:0] samples [0:65535];
  reg [107:0] retunes [0:7];
  integer sample_count;
  integer retune_count;
  integer out_file;
  integer entries = 0;
  integer applied = 0;
  integer seed = 3;
  integer n, r;
  reg [1023:0] stimulus_name, retune_name, output_name, table_name;

  always @(posedge dsp_clk) begin
    if (fifo_rd_en && !fifo_rd_empty) begin
      $fwrite(out_file, "%09h\n", fifo_rd_data);
      entries = entries + 1;
    end
    fifo_rd_en <= ($random(seed) & 1) == 0;
  end

  always @(posedge link_clk)
    if (retune_applied)
      applied = applied + 1;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) ||
        !$value$plusargs("retunes=%s", retune_name) ||
        !$value$plusargs("output=%s", output_name) ||
        !$value$plusargs("samples=%d", sample_count) ||
        !$value$plusargs("retune_count=%d", retune_count)) begin
      $display("FAIL tb_frontend: missing plusargs");
      $finish;
    end
    $readmemh(stimulus_name, samples, 0, sample_count - 1);
    if (retune_count > 0)
      $readmemh(retune_name, retunes, 0, retune_count - 1);
    out_file = $fopen(output_name, "w");
    if ($value$plusargs("table=%s", table_name))
      $writememh(table_name, dut.quarter);

    #50000;
    @(negedge dsp_clk) dsp_arst = 1'b0;
    @(negedge link_clk) link_arst = 1'b0;
    repeat (20) @(posedge link_clk);

    r = 0;
    for (n = 0; n < sample_count; n = n + 1) begin
      @(posedge link_clk);
      sample_valid  <= 1'b1;
      sample_marker <= samples[n][128];
      sample_i      <= samples[n][127:64];
      sample_q      <= samples[n][63:0];
      @(posedge link_clk);
      sample_valid  <= 1'b0;
      sample_i      <= 64'hx;
      sample_q      <= 64'hx;
      sample_marker <= 1'bx;
      @(posedge link_clk);
      if (r < retune_count && retunes[r][107:76] == n) begin
        retune_load  <= 1'b1;
        retune_freq  <= retunes[r][75:44];
        retune_drift <= retunes[r][43:12];
        retune_index <= retunes[r][11:0];
        r = r + 1;
      end
      @(posedge link_clk);
      retune_load <= 1'b0;
    end
    repeat (400) @(posedge link_clk);
    $fclose(out_file);
    $display("tb_frontend: %0d entries, %0d retunes applied", entries, applied);
    $finish;
  end

endmodule
