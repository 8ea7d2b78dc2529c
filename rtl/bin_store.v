module bin_store (
  input  wire         clk,
  input  wire         rst,

  input  wire         claim,
  input  wire [2:0]   claim_stream,
  input  wire [1:0]   claim_record,
  input  wire         claim_valid,
  input  wire         claim_last_rep,
  input  wire         write,
  input  wire [2:0]   write_stream,
  input  wire [9:0]   write_address,
  input  wire [33:0]  write_data,
  input  wire         complete,
  input  wire [2:0]   complete_stream,
  output reg  [7:0]   bins_held,

  output reg  [7:0]   bins_ready,
  output reg  [15:0]  bins_record,
  output reg  [7:0]   bins_valid,
  output reg  [7:0]   bins_last_rep,
  input  wire [7:0]   bins_release,

  input  wire [11:0]  rd_stream,
  input  wire [39:0]  rd_addr,
  input  wire [3:0]   rd_active,
  output wire [135:0] rd_data
);

  // entry status
  integer s;

  always @(posedge clk) begin
    if (rst) begin
      bins_held <= 8'd0;
      bins_ready <= 8'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        if (bins_release[s]) begin
          bins_held[s] <= 1'b0;
          bins_ready[s] <= 1'b0;
        end
        if (claim && claim_stream == s[2:0])
          bins_held[s] <= 1'b1;
        if (complete && complete_stream == s[2:0])
          bins_ready[s] <= 1'b1;
      end
    end
  end

  // entry fields, read only once bins_ready is set after their claim
  integer f;

  always @(posedge clk)
    for (f = 0; f < 8; f = f + 1)
      if (claim && claim_stream == f[2:0]) begin
        bins_record[2*f +: 2] <= claim_record;
        bins_valid[f] <= claim_valid;
        bins_last_rep[f] <= claim_last_rep;
      end

  // The engines and extraction sit away from the memory row, so reads and
  // writes alike are registered twice before a memory and once after it. A
  // read returns on rd_data four cycles after rd_stream, rd_addr and
  // rd_active, and a write reaches the memory as late as a read issued with it.
  wire [2:0] stream_0 = rd_stream[2:0];
  wire [2:0] stream_1 = rd_stream[5:3];
  wire [2:0] stream_2 = rd_stream[8:6];
  wire [2:0] stream_3 = rd_stream[11:9];

  // engine addresses and port owners
  reg [39:0] read_address;
  reg [7:0]  owner_a;
  reg [7:0]  owner_b;

  integer o;

  always @(posedge clk) begin
    read_address <= rd_addr;
    for (o = 0; o < 8; o = o + 1) begin
      owner_a[o] <= rd_active[0] && stream_0 == o[2:0];
      owner_b[o] <= rd_active[1] && stream_1 == o[2:0];
    end
  end

  // extraction write
  reg [7:0]  write_here;
  reg [9:0]  write_address_q;
  reg [33:0] write_data_q;
  reg [7:0]  write_enable;
  integer w;

  always @(posedge clk) begin
    if (rst) begin
      write_here <= 8'd0;
      write_enable <= 8'd0;
    end else begin
      for (w = 0; w < 8; w = w + 1)
        write_here[w] <= write && write_stream == w[2:0];
      write_enable <= write_here;
    end
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // stream memories, port a shared by extraction and engines 0 and 2,
  // port b by engines 1 and 3
  wire [271:0] port_a_data;
  wire [271:0] port_b_data;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : memory
      reg [9:0] address_a;
      reg [9:0] address_b;

      always @(posedge clk) begin
        address_a <= write_here[m] ? write_address_q :
                     owner_a[m] ? read_address[9:0] : read_address[29:20];
        address_b <= owner_b[m] ? read_address[19:10] : read_address[39:30];
      end

      (* no_rw_check *)
      reg [16:0] re_cells [0:1023];
      (* no_rw_check *)
      reg [16:0] im_cells [0:1023];
      reg [33:0] a_read, b_read, a_q, b_q;

      // each memory takes its write word from a copy of its own, because
      // the memories span the row and one register reached them over 8 ns
      reg [33:0] write_word;

      (* keep *)
      always @(posedge clk)
        write_word <= write_data_q;

      // the block RAM output is slow, so it is registered once before the
      // stream multiplexer
      always @(posedge clk) begin
        if (write_enable[m]) begin
          re_cells[address_a] <= write_word[33:17];
          im_cells[address_a] <= write_word[16:0];
        end
        a_read <= {re_cells[address_a], im_cells[address_a]};
        b_read <= {re_cells[address_b], im_cells[address_b]};
        a_q <= a_read;
        b_q <= b_read;
      end

      assign port_a_data[34*m +: 34] = a_q;
      assign port_b_data[34*m +: 34] = b_q;
    end
  endgenerate

  // The stream select feeds the engines' capture registers directly. A
  // register after it beside the memories pulled all four selects into the
  // memory row, and the routing around the row no longer converged.
  reg [11:0] stream_line [0:2];

  always @(posedge clk) begin
    stream_line[0] <= rd_stream;
    stream_line[1] <= stream_line[0];
    stream_line[2] <= stream_line[1];
  end

  // The last stage is held four times, one copy for each quarter of the data
  // bits, because as a single register each select bit had 136 loads.
  reg [47:0] select_copy;

  (* keep *)
  always @(posedge clk)
    select_copy <= {4{stream_line[2]}};

  genvar reader, part;
  generate
    for (reader = 0; reader < 4; reader = reader + 1) begin : engine_select
      wire [271:0] port_data = (reader % 2 == 0) ? port_a_data : port_b_data;

      // The whole word is selected before its quarter is taken. An offset
      // added to the scaled select turns yosys's stride mux into a barrel
      // shifter of 272 bits.
      for (part = 0; part < 4; part = part + 1) begin : quarter
        localparam integer LOW = 9 * part;
        localparam integer WIDTH = (part == 3) ? 7 : 9;
        wire [2:0] pick = select_copy[12*part + 3*reader +: 3];
        /* verilator lint_off UNUSEDSIGNAL */
        wire [33:0] word = port_data[34*pick +: 34];
        /* verilator lint_on UNUSEDSIGNAL */

        assign rd_data[34*reader + LOW +: WIDTH] = word[LOW +: WIDTH];
      end
    end
  endgenerate

`ifndef SYNTHESIS
  // engines share each memory pairwise and never read an entry that is
  // being extracted or has been released
  function integer readers(input [2:0] stream);
    integer e;
    begin
      readers = 0;
      for (e = 0; e < 4; e = e + 1)
        if (rd_active[e] && rd_stream[3*e +: 3] == stream)
          readers = readers + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (rd_active[0] && rd_active[2] && stream_0 == stream_2) begin
        $display("%m: engines 0 and 2 both read stream %0d at %0t", stream_0, $time);
        $fatal(1);
      end
      if (rd_active[1] && rd_active[3] && stream_1 == stream_3) begin
        $display("%m: engines 1 and 3 both read stream %0d at %0t", stream_1, $time);
        $fatal(1);
      end
      for (s = 0; s < 8; s = s + 1) begin
        if (readers(s[2:0]) > 2) begin
          $display("%m: %0d engines read stream %0d at %0t", readers(s[2:0]), s, $time);
          $fatal(1);
        end
        if (readers(s[2:0]) > 0 && !bins_ready[s]) begin
          $display("%m: stream %0d read without ready bins at %0t", s, $time);
          $fatal(1);
        end
        if (write && write_stream == s[2:0] && (!bins_held[s] || bins_ready[s])) begin
          $display("%m: write to stream %0d outside its extraction at %0t", s, $time);
          $fatal(1);
        end
        if (claim && claim_stream == s[2:0] && bins_held[s] && !bins_release[s]) begin
          $display("%m: claim of held stream %0d at %0t", s, $time);
          $fatal(1);
        end
      end
    end
  end
`endif

endmodule
