`timescale 1ps/1ps
module tb_frontend;

  // 122.88 MHz link clock, 112.5 MHz dsp_clk
  reg link_clk = 1'b0;
  reg dsp_clk = 1'b0;

  always #4069 link_clk = ~link_clk;
  always #4444 dsp_clk = ~dsp_clk;

  reg         link_rst = 1'b0;
  reg         dsp_rst = 1'b0;
  reg         sample_valid = 1'b0;
  reg  [63:0] sample_i = 64'd0;
  reg  [63:0] sample_q = 64'd0;
  reg         sample_marker = 1'b0;
  reg         retune_load = 1'b0;
  reg  [31:0] retune_freq = 32'd0;
  reg  [31:0] retune_drift = 32'd0;
  reg  [11:0] retune_index = 12'd0;
  reg  [3:0]  retune_sequence = 4'd0;
  reg         retune_applied_busy = 1'b0;
  wire        retune_applied;
  wire [3:0]  retune_applied_sequence;
  wire [34:0] fifo_rd_data;
  wire        fifo_rd_empty;

  frontend dut (
    .link_clk(link_clk), .link_rst(link_rst),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_marker(sample_marker),
    .retune_load(retune_load), .retune_freq(retune_freq), .retune_drift(retune_drift),
    .retune_index(retune_index), .retune_sequence(retune_sequence),
    .retune_applied(retune_applied), .retune_applied_sequence(retune_applied_sequence),
    .retune_applied_busy(retune_applied_busy),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .fifo_rd_en(1'b1), .fifo_rd_data(fifo_rd_data), .fifo_rd_empty(fifo_rd_empty));

  integer log_file;
  integer current_ms = -1;
  integer count = 0;
  integer errors = 0;
  integer entries = 0;
  reg     started = 1'b0;

  // Read one entry per cycle whenever the FIFO has one. Registers with an
  // asynchronous reset hold their random power-up value until the first
  // clock edge inside the power-on reset, so watching starts after it.
  always @(posedge dsp_clk) if (started) begin
    if (!fifo_rd_empty) begin
      $fwrite(log_file, "E %09h\n", fifo_rd_data);
      entries = entries + 1;
    end
    if ((dsp_rst || link_rst) && !fifo_rd_empty) begin
      $fwrite(log_file, "ERROR entry offered while a side of the FIFO is in reset\n");
      errors = errors + 1;
    end
  end

  // the busy answer of the crossing that carries retune_applied back
  integer busy_cycles = 0;

  always @(posedge link_clk) begin
    if (retune_applied) begin
      busy_cycles         <= 6;
      retune_applied_busy <= 1'b1;
    end else if (busy_cycles > 1) begin
      busy_cycles <= busy_cycles - 1;
    end else begin
      busy_cycles         <= 0;
      retune_applied_busy <= 1'b0;
    end
  end

  // retune list
  reg [31:0] retune_ms [0:63];
  reg [15:0] retune_n [0:63];
  reg [31:0] retune_f [0:63];
  reg [31:0] retune_d [0:63];
  integer    retune_count = 0;
  integer    next_retune = 0;
  integer    outstanding = -1;
  integer    applied = 0;
  integer    lead = 0;
  integer    early = 0;

  always @(posedge link_clk)
    if (started && retune_applied) begin
      if (outstanding < 0) begin
        $fwrite(log_file, "ERROR retune_applied without a request\n");
        errors = errors + 1;
      end else begin
        if (retune_applied_sequence !== outstanding[3:0]) begin
          $fwrite(log_file, "ERROR retune %0d applied with sequence %0d\n", outstanding, retune_applied_sequence);
          errors = errors + 1;
        end
        $fwrite(log_file, "A %0d %0d %0d\n", outstanding, current_ms, count);
        applied     = applied + 1;
        outstanding = -1;
      end
    end

  // stimulus
  string          line;
  string          name;
  reg [15:0]      words [0:8];
  integer         link_file;
  integer         fields;
  integer         line_number = 0;
  integer         data_lines = 0;
  integer         link_reset_line = -1;
  integer         link_reset_cycles = 20;
  integer         dsp_reset_line = -1;
  integer         dsp_reset_cycles = 20;
  integer         retune_file;
  integer         k;
  reg             have_line;

  task fail(input string text);
    begin
      $fwrite(log_file, "ERROR %0s at data line %0d\n", text, data_lines);
      $fclose(log_file);
      $fatal(1, "tb_frontend: %0s at data line %0d", text, data_lines);
    end
  endtask

  // text against a pattern of hex digits (h) and spaces
  function integer fits_pattern(input string text, input string pattern);
    integer position;
    begin
      fits_pattern = clean_length(text) == pattern.len();
      for (position = 0; position < pattern.len() && fits_pattern; position = position + 1)
        if (pattern[position] == " ")
          fits_pattern = text[position] == " ";
        else
          fits_pattern = (text[position] >= "0" && text[position] <= "9") ||
                    (text[position] >= "a" && text[position] <= "f") ||
                    (text[position] >= "A" && text[position] <= "F");
    end
  endfunction

  function integer clean_length(input string text);
    integer length;
    begin
      length = text.len();
      while (length > 0 && (text[length-1] == 8'h0A || text[length-1] == 8'h0D || text[length-1] == " "))
        length = length - 1;
      clean_length = length;
    end
  endfunction

  // next data line, every field four hex digits
  task read_line;
    begin
      have_line = 1'b0;
      while (!have_line && !$feof(link_file)) begin
        if ($fgets(line, link_file) != 0) begin
          line_number = line_number + 1;
          if (line_number == 1 && line.substr(0, 1) != "//")
            fail("link file without a generator line");
          if (line.substr(0, 1) != "//" && clean_length(line) > 0) begin
            fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h", words[0], words[1], words[2],
                             words[3], words[4], words[5], words[6], words[7], words[8]);
            if (fields != 9 || !fits_pattern(line, "hhhh hhhh hhhh hhhh hhhh hhhh hhhh hhhh hhhh"))
              fail("unparsed link line");
            have_line = 1'b1;
          end
        end
      end
      if (have_line) begin
        if (words[0] == 16'hFFF0) begin
          current_ms = current_ms + 1;
          count      = 0;
        end else if (words[0] == 16'hFF00) begin
          count = count + 1;
        end else begin
          fail("frame word neither FF00 nor FFF0");
        end
      end
    end
  endtask

  // A retune is sent right after the marker of its millisecond, LEAD cycles
  // before its sample with +lead, or with +early already in the millisecond
  // before once its sample has passed there. Only one is outstanding.
  task retune_step(input integer phase);
    reg due;
    begin
      retune_load <= 1'b0;
      if (next_retune < retune_count && current_ms >= 0) begin
        while (next_retune < retune_count &&
               (retune_ms[next_retune] < current_ms ||
                (retune_ms[next_retune] == current_ms && 12 * retune_n[next_retune] <= count))) begin
          $fwrite(log_file, "S %0d %0d %0d\n", next_retune, retune_ms[next_retune], retune_n[next_retune]);
          next_retune = next_retune + 1;
        end
        due = 1'b0;
        if (next_retune < retune_count && retune_ms[next_retune] == current_ms) begin
          if (lead > 0)
            due = (12 * retune_n[next_retune] == count + 1) && (phase == 4 - lead);
          else
            due = 1'b1;
        end
        if (next_retune < retune_count && early && retune_ms[next_retune] == current_ms + 1)
          due = (12 * retune_n[next_retune] <= count) && (phase > 0);
        if (due && outstanding >= 0 && lead > 0)
          fail("retune not applied in time for the next one");
        if (due && outstanding < 0) begin
          retune_load     <= 1'b1;
          retune_freq     <= retune_f[next_retune];
          retune_drift    <= retune_d[next_retune];
          retune_index    <= retune_n[next_retune][11:0];
          retune_sequence <= next_retune[3:0];
          outstanding     = next_retune;
          $fwrite(log_file, "R %0d %0d %0d\n", next_retune, current_ms, count);
          next_retune = next_retune + 1;
        end
      end
    end
  endtask

  task idle_cycle(input integer phase);
    begin
      @(posedge link_clk);
      sample_valid  <= 1'b0;
      sample_marker <= 1'b0;
      retune_step(phase);
    end
  endtask

  task present;
    begin
      @(posedge link_clk);
      sample_valid  <= 1'b1;
      sample_marker <= words[0] == 16'hFFF0;
      for (k = 0; k < 4; k = k + 1) begin
        sample_i[16*k +: 16] <= words[2*k + 1];
        sample_q[16*k +: 16] <= words[2*k + 2];
      end
      retune_step(0);
      data_lines = data_lines + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("log=%s", name)) begin
      $display("ERROR tb_frontend: +log missing");
      $fatal(1);
    end
    log_file = $fopen(name, "w");
    if (!$value$plusargs("link=%s", name))
      fail("+link missing");
    link_file = $fopen(name, "r");
    if (link_file == 0)
      fail("cannot open the link file");
    if ($value$plusargs("retune=%s", name)) begin
      retune_file = $fopen(name, "r");
      if (retune_file == 0)
        fail("cannot open the retune file");
      while (!$feof(retune_file)) begin
        if ($fgets(line, retune_file) != 0 && line.substr(0, 1) != "//" && clean_length(line) > 0) begin
          fields = $sscanf(line, "%h %h %h %h", retune_ms[retune_count], retune_n[retune_count],
                           retune_f[retune_count], retune_d[retune_count]);
          if (fields != 4 || !fits_pattern(line, "hhhhhhhh hhhh hhhhhhhh hhhhhhhh"))
            fail("unparsed retune line");
          retune_count = retune_count + 1;
        end
      end
      $fclose(retune_file);
    end
    k = $value$plusargs("early=%d", early);
    if ($value$plusargs("lead=%d", lead) && (lead < 1 || lead > 3))
      fail("+lead must be 1 to 3 cycles");
    if ($value$plusargs("link_reset_line=%d", link_reset_line))
      $fwrite(log_file, "C link reset at data line %0d\n", link_reset_line);
    if ($value$plusargs("dsp_reset_line=%d", dsp_reset_line))
      $fwrite(log_file, "C dsp reset at data line %0d\n", dsp_reset_line);
    k = $value$plusargs("link_reset_cycles=%d", link_reset_cycles);
    k = $value$plusargs("dsp_reset_cycles=%d", dsp_reset_cycles);

    // both domains through a reset edge
    #1000;
    link_rst = 1'b1;
    dsp_rst  = 1'b1;
    repeat (10) @(posedge link_clk);
    started = 1'b1;
    @(posedge dsp_clk) dsp_rst <= 1'b0;
    @(posedge link_clk) link_rst <= 1'b0;
    repeat (7) @(posedge link_clk);

    read_line;
    while (have_line) begin
      if (data_lines == dsp_reset_line)
        fork
          begin
            #1234;
            dsp_rst = 1'b1;
            $fwrite(log_file, "D %0d\n", entries);
            repeat (dsp_reset_cycles) @(posedge dsp_clk);
            dsp_rst <= 1'b0;
          end
        join_none

      if (data_lines == link_reset_line) begin
        // Assert mid-cycle, as the reset synchronizer of the receiver
        // would, then leave out the samples up to the next marker because
        // the receiver only resumes on a marker.
        @(posedge link_clk);
        sample_valid <= 1'b0;
        retune_load  <= 1'b0;
        #1000;
        link_rst = 1'b1;
        if (outstanding >= 0)
          $fwrite(log_file, "L %0d\n", outstanding);
        outstanding = -1;
        $fwrite(log_file, "W %0d\n", entries);
        repeat (link_reset_cycles) @(posedge link_clk);
        data_lines = data_lines + 1;
        read_line;
        while (have_line && words[0] != 16'hFFF0) begin
          data_lines = data_lines + 1;
          read_line;
        end
        if (!have_line)
          fail("no marker after the link reset");
        // first sample in the first cycle after the reset
        @(posedge link_clk);
        link_rst      <= 1'b0;
        sample_valid  <= 1'b1;
        sample_marker <= 1'b1;
        for (k = 0; k < 4; k = k + 1) begin
          sample_i[16*k +: 16] <= words[2*k + 1];
          sample_q[16*k +: 16] <= words[2*k + 2];
        end
        $fwrite(log_file, "M %0d %0d\n", data_lines, entries);
        retune_step(0);
        data_lines = data_lines + 1;
      end else begin
        present;
      end
      idle_cycle(1);
      idle_cycle(2);
      idle_cycle(3);
      read_line;
    end

    // drain the pipeline and the FIFO
    repeat (2000) @(posedge link_clk);
    if (outstanding >= 0)
      fail("retune never applied");
    if (next_retune < retune_count) begin
      $fwrite(log_file, "ERROR %0d retunes never sent\n", retune_count - next_retune);
      errors = errors + 1;
    end
    $fwrite(log_file, "END lines=%0d entries=%0d retunes=%0d applied=%0d errors=%0d\n",
            data_lines, entries, retune_count, applied, errors);
    $fclose(log_file);
    $finish;
  end

endmodule
