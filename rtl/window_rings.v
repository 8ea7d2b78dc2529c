module window_rings (
  input  wire         clk,
  input  wire         rst,

  output wire [1:0]   fifo_rd_en,
  input  wire [69:0]  fifo_rd_data,
  input  wire [1:0]   fifo_rd_empty,

  input  wire [1:0]   group_locked,
  input  wire [1:0]   group_valid,
  output reg  [1:0]   ms_marker,

  input  wire [1:0]   arm_valid,
  input  wire [23:0]  arm_delay,
  input  wire [3:0]   arm_record,
  input  wire [1:0]   arm_last,
  input  wire [1:0]   arm_late,
  input  wire [7:0]   arm_stream_valid,
  input  wire [1:0]   retire_valid,
  input  wire [3:0]   retire_record,
  input  wire [1:0]   retire_last,

  output wire [7:0]   win_done,
  output wire [15:0]  win_record,
  output wire [7:0]   win_last_rep,
  output wire [7:0]   win_valid,
  output wire [23:0]  win_block,
  input  wire [7:0]   win_take,
  output reg  [1:0]   win_dropped,

  input  wire [2:0]   ring_stream,
  input  wire [2:0]   ring_block,
  input  wire [10:0]  ring_sample,
  output reg  [31:0]  ring_data,

  output reg  [1:0]   tap_valid,
  output reg  [3:0]   tap_stream,
  output reg  [23:0]  tap_index,
  output reg  [63:0]  tap_data,
  output reg  [1:0]   tap_group_valid
);

  localparam [11:0] LAST_INDEX = 12'd2559;
  localparam [10:0] LAST_SAMPLE = 11'd2047;

  // a window still waiting when the next one of its group has written this
  // many samples is about to be overwritten, so it is passed on as invalid
  localparam [10:0] OVERWRITE_SAMPLE = 11'd447;

  // block of a window sample, the window base moving on by four blocks
  function [2:0] block_of(input [2:0] base, input [1:0] quarter);
    reg [3:0] sum;
    begin
      sum = {1'b0, base} + {2'b00, quarter};
      block_of = (sum >= 4'd5) ? sum[2:0] - 3'd5 : sum[2:0];
    end
  endfunction

  // 512-word slot of a stream block within its group memory
  function [4:0] slot_of(input [1:0] stream, input [2:0] block);
    slot_of = {1'b0, stream, 2'b00} + {3'b000, stream} + {2'b00, block};
  endfunction

  // The read address is registered once for the word select and once in
  // every group beside its memories, before the slot is formed, because the
  // memories of the two groups lie at opposite ends of the block RAM row.
  // keep stops the copies from being merged.
  reg  [2:0]  select_stream;
  reg  [2:0]  select_block;
  reg  [1:0]  select_quarter;

  (* keep *)
  always @(posedge clk) begin
    select_stream <= ring_stream;
    select_block <= ring_block;
    select_quarter <= ring_sample[10:9];
  end

  // word select, in step with the memory words
  reg         read_upper;
  reg         read_high;
  reg         read_high_q;
  reg  [2:0]  read_group;

  always @(posedge clk) begin
    read_upper <= select_stream[1:0] == 2'd3 && block_of(select_block, select_quarter) != 3'd0;
    read_high <= read_upper;
    read_high_q <= read_high;
    read_group <= {read_group[1:0], select_stream[2]};
  end

  wire [63:0] low_data;
  wire [63:0] high_data;

  always @(posedge clk)
    if (read_group[2])
      ring_data <= read_high_q ? high_data[63:32] : low_data[63:32];
    else
      ring_data <= read_high_q ? high_data[31:0] : low_data[31:0];

  assign fifo_rd_en = {2{~rst}};

  genvar g, p;
  generate
    for (g = 0; g < 2; g = g + 1) begin : group

      // The FIFO head is registered with its stream decoded. It feeds the
      // write side and the capture tap by the memories, and reaches the window
      // control by its consumers through one more register.
      wire        head_take = ~rst & ~fifo_rd_empty[g];
      wire [34:0] head_word = fifo_rd_data[35*g +: 35];
      reg         take;
      reg         first;
      reg         marker;
      reg         closing;
      reg  [33:0] entry;

      always @(posedge clk) begin
        take <= head_take;
        first <= head_take && head_word[33:32] == 2'd0;
        marker <= head_take && head_word[33:32] == 2'd0 && head_word[34];
        closing <= head_take && head_word[33:32] == 2'd3;
        entry <= head_word[33:0];
      end

      wire [1:0]  stream = entry[33:32];

      // decimated index, the next one kept ready
      reg         synced;
      reg  [11:0] index;
      reg  [11:0] index_next;
      reg  [11:0] index_after;
      wire [11:0] entry_index = marker ? 12'd0 : first ? index_next : index;
      wire        synced_now = synced | marker;

      always @(posedge clk) begin
        if (rst) begin
          synced <= 1'b0;
          index <= 12'd0;
          index_next <= 12'd1;
          index_after <= 12'd2;
          ms_marker[g] <= 1'b0;
        end else begin
          ms_marker[g] <= marker;
          if (first) begin
            index <= entry_index;
            index_next <= marker ? 12'd1 : index_after;
            if (marker)
              index_after <= 12'd2;
            else
              index_after <= (index_after == LAST_INDEX) ? 12'd0 : index_after + 1'b1;
          end
          if (marker)
            synced <= 1'b1;
        end
      end

      // capture tap
      always @(posedge clk) begin
        if (rst)
          tap_valid[g] <= 1'b0;
        else
          tap_valid[g] <= take & synced_now;
        tap_stream[2*g +: 2] <= stream;
        tap_index[12*g +: 12] <= entry_index;
        tap_data[32*g +: 32] <= entry[31:0];
        tap_group_valid[g] <= group_valid[g];
      end

      // Window control runs one cycle behind the head. The arm, the retire
      // strobe and group_valid are registered on entry as well, so the arm
      // taken with a marker is the one present when the head read it.
      reg         control_take;
      reg         control_first;
      reg         control_marker;
      reg         control_closing;
      reg         valid_now;
      reg         locked_now;
      reg         armed;
      reg         armed_late;
      reg  [11:0] armed_delay;
      reg  [1:0]  armed_record;
      reg         armed_last;
      reg  [3:0]  armed_streams;
      reg         armed_zero;
      reg         retiring;
      reg  [1:0]  retiring_record;
      reg         retiring_last;

      always @(posedge clk) begin
        control_take <= take;
        control_first <= first;
        control_marker <= marker;
        control_closing <= closing;
        valid_now <= group_valid[g];
        locked_now <= group_locked[g];
        armed <= arm_valid[g];
        armed_delay <= arm_delay[12*g +: 12];
        armed_record <= arm_record[2*g +: 2];
        armed_last <= arm_last[g];
        armed_streams <= arm_stream_valid[4*g +: 4];
        retiring_record <= retire_record[2*g +: 2];
        retiring_last <= retire_last[g];
      end

      // The zero test of the delay lags the arm by a cycle. The arm holds
      // for most of a millisecond, so it is never stale at a marker.
      always @(posedge clk)
        armed_zero <= armed_delay == 12'd0;

      reg         control_synced;

      always @(posedge clk) begin
        if (rst) begin
          control_synced <= 1'b0;
          retiring <= 1'b0;
          armed_late <= 1'b0;
        end else begin
          retiring <= retire_valid[g];
          armed_late <= arm_late[g];
          if (control_marker)
            control_synced <= 1'b1;
        end
      end

      // arm of the current millisecond, not yet started
      reg         pending;
      reg  [1:0]  pending_record;
      reg         pending_last;
      reg  [3:0]  pending_streams;

      wire        candidate = control_marker ? armed : pending;
      wire [1:0]  candidate_record = control_marker ? armed_record : pending_record;
      wire        candidate_last = control_marker ? armed_last : pending_last;
      wire [3:0]  candidate_streams = control_marker ? armed_streams : pending_streams;

      // The pending start counts the stream-0 entries down from the delay
      // instead of comparing the index of the head. remaining wraps like the
      // index, and a delay past the last index is never reached.
      // A late arm counts from the index already reached. index is the head's
      // copy, which the control stage has caught up with whenever a late arm
      // can come, so its start is still ahead only when the delay is larger.
      reg  [11:0] remaining;
      reg         reachable;
      reg         pending_due;
      wire [11:0] late_remaining = armed_delay - index;
      wire        late_ahead = armed_delay > index && armed_delay <= LAST_INDEX;

      always @(posedge clk) begin
        if (control_marker) begin
          remaining <= armed_delay;
          reachable <= armed_delay <= LAST_INDEX;
        end else if (armed_late) begin
          remaining <= late_remaining;
          reachable <= late_ahead;
        end else if (control_first) begin
          remaining <= (remaining == 12'd0) ? LAST_INDEX : remaining - 1'b1;
        end
        if (control_marker)
          pending_due <= armed_delay == 12'd1;
        else if (armed_late)
          pending_due <= late_ahead && late_remaining == 12'd1;
        else if (control_first)
          pending_due <= reachable && remaining == 12'd2;
        else
          pending_due <= reachable && remaining == 12'd1;
      end

      // running window
      reg         active;
      reg  [10:0] count;
      reg         count_last;
      reg         count_overwrite;
      reg  [2:0]  block;
      reg  [2:0]  next_block;
      reg  [1:0]  active_record;
      reg         active_last;
      reg  [3:0]  active_streams;

      // An arm waits while the group is locked, and a window whose start comes
      // while group_valid is low is reported at once without being written.
      // A late arm that finds its start passed is reported the same way. It
      // comes only after a marker that took no arm, so nothing is pending then.
      wire due = control_marker ? armed_zero : pending_due;
      wire start_hit = control_first && (control_synced | control_marker) && candidate && due;
      wire start = start_hit & valid_now & ~active;
      wire refused = start_hit & valid_now & active;
      wire early = start_hit & ~valid_now & ~active;
      wire late_missed = armed_late & ~control_marker & ~late_ahead;
      wire abort = active & ~valid_now;
      wire finish = active & valid_now & control_closing & count_last;
      wire expire_old = control_marker & pending;
      wire expire = pending & ~locked_now & ~active & ~control_marker & ~start_hit;
      wire overwrite = active & control_closing & count_overwrite;

      // The flag takes its next state on the data input, with only rst as a
      // reset. Written as a clear it became a synchronous reset of four logic
      // levels, routed to the LSR pin from a LUT placed away from the flop.
      wire active_next = (active & valid_now & ~(control_closing & count_last)) | start;

      always @(posedge clk) begin
        if (rst) begin
          pending <= 1'b0;
          active <= 1'b0;
          block <= 3'd0;
          next_block <= 3'd0;
        end else begin
          if (control_marker)
            pending <= armed & ~(start_hit & (valid_now | ~active));
          else if (armed_late)
            pending <= late_ahead;
          else if (start_hit & (valid_now | ~active))
            pending <= 1'b0;
          else if (expire)
            pending <= 1'b0;

          active <= active_next;

          if (start) begin
            block <= next_block;
            next_block <= (next_block == 3'd0) ? 3'd4 : next_block - 1'b1;
          end
        end
      end

      // Sample count, its two compares taken a step ahead. It is cleared
      // while the ring is idle rather than on start, because a clear on
      // start put the start decode on the LSR pins. The count is read only
      // with active or start, and active is reset, so the count needs no
      // reset of its own.
      always @(posedge clk) begin
        if (!active) begin
          count <= 11'd0;
          count_last <= 1'b0;
          count_overwrite <= 1'b0;
        end else if (control_closing) begin
          count <= count + 1'b1;
          count_last <= count == LAST_SAMPLE - 1'b1;
          count_overwrite <= count == OVERWRITE_SAMPLE - 1'b1;
        end
      end

      always @(posedge clk) begin
        if (control_marker | armed_late) begin
          pending_record <= armed_record;
          pending_last <= armed_last;
          pending_streams <= armed_streams;
        end
        if (start) begin
          active_record <= candidate_record;
          active_last <= candidate_last;
          active_streams <= candidate_streams;
        end
      end

      // retired window, held a cycle when a marker expires an arm in the same cycle
      reg        retire_wait;
      reg  [2:0] retire_hold;
      wire       retire_now = retire_wait | retiring;
      wire [2:0] retire_entry = retire_wait ? retire_hold : {retiring_record, retiring_last};

      always @(posedge clk) begin
        if (rst)
          retire_wait <= 1'b0;
        else
          retire_wait <= retire_now & expire_old;
        retire_hold <= retire_entry;
      end

      // events, registered, the older pending arm first when two come together
      reg        first_push;
      reg  [9:0] first_event;
      reg        second_push;
      reg  [9:0] second_event;
      reg        overwrite_q;

      always @(posedge clk) begin
        if (rst) begin
          first_push <= 1'b0;
          second_push <= 1'b0;
          overwrite_q <= 1'b0;
        end else begin
          first_push <= expire_old | retire_now;
          second_push <= abort | finish | expire | refused | early | late_missed;
          overwrite_q <= overwrite;
        end
        if (expire_old)
          first_event <= {3'd0, pending_record, pending_last, 4'd0};
        else
          first_event <= {3'd0, retire_entry, 4'd0};
        if (abort)
          second_event <= {block, active_record, active_last, 4'd0};
        else if (finish)
          second_event <= {block, active_record, active_last, active_streams};
        else if (expire)
          second_event <= {3'd0, pending_record, pending_last, 4'd0};
        else if (late_missed)
          second_event <= {3'd0, armed_record, armed_last, 4'd0};
        else
          second_event <= {3'd0, candidate_record, candidate_last, 4'd0};
      end

      // queue of finished windows, shared by the four streams, each stream
      // taking its own entries in order
      reg  [9:0] queue [0:3];
      reg  [2:0] write_pointer;
      reg  [2:0] read_pointer [0:3];
      reg  [3:0] at_most;
      integer s, e, u, j;

      // at_most[j] is set while no stream has more than j entries
      always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
          at_most[j] = 1'b1;
          for (u = 0; u < 4; u = u + 1)
            if (write_pointer - read_pointer[u] > j[2:0])
              at_most[j] = 1'b0;
        end
      end

      // The room for one and for two more entries is registered. It counts this
      // cycle's accepted pushes but not this cycle's takes, which only overstates
      // the fill level. fits is left open when nothing is pushed.
      reg        room_one;
      reg        room_two;
      wire [2:0] pushes = {2'b00, first_push} + {2'b00, second_push};
      wire       fits = (first_push & second_push) ? room_two : room_one;
      wire [1:0] accepted = fits ? pushes[1:0] : 2'd0;

      always @(posedge clk) begin
        case (accepted)
          2'd0: begin room_one <= at_most[3]; room_two <= at_most[2]; end
          2'd1: begin room_one <= at_most[2]; room_two <= at_most[1]; end
          default: begin room_one <= at_most[1]; room_two <= at_most[0]; end
        endcase
      end

      always @(posedge clk) begin
        if (rst) begin
          write_pointer <= 3'd0;
          for (s = 0; s < 4; s = s + 1)
            read_pointer[s] <= 3'd0;
          win_dropped[g] <= 1'b0;
        end else begin
          win_dropped[g] <= (first_push | second_push) & ~fits;

          for (s = 0; s < 4; s = s + 1)
            if (win_take[4*g+s] && read_pointer[s] != write_pointer)
              read_pointer[s] <= read_pointer[s] + 1'b1;

          // the next window is about to overwrite every one still waiting
          if (overwrite_q)
            for (e = 0; e < 4; e = e + 1)
              for (s = 0; s < 4; s = s + 1)
                if ({1'b0, e[1:0] - read_pointer[s][1:0]} < write_pointer - read_pointer[s])
                  queue[e][s] <= 1'b0;

          if (fits) begin
            if (first_push) begin
              queue[write_pointer[1:0]] <= first_event;
              if (second_push)
                queue[write_pointer[1:0] + 2'd1] <= second_event;
            end else if (second_push) begin
              queue[write_pointer[1:0]] <= second_event;
            end
            write_pointer <= write_pointer + pushes;
          end
        end
      end

      for (p = 0; p < 4; p = p + 1) begin : head
        wire [1:0] slot = read_pointer[p][1:0];
        assign win_done[4*g+p] = read_pointer[p] != write_pointer;
        assign win_block[3*(4*g+p) +: 3] = queue[slot][9:7];
        assign win_record[2*(4*g+p) +: 2] = queue[slot][6:5];
        assign win_last_rep[4*g+p] = queue[slot][4];
        assign win_valid[4*g+p] = queue[slot][p];
      end

      // Write decision of each entry, registered by the control and copied to
      // the write side through one more register. The entry is delayed to
      // meet it, so a sample reaches its memory four cycles after the FIFO
      // read.
      reg        decision_valid;
      reg  [2:0] decision_base;
      reg [10:0] decision_count;

      always @(posedge clk) begin
        decision_valid <= control_take & (active | start) & ~abort;
        decision_base <= start ? next_block : block;
        decision_count <= start ? 11'd0 : count;
      end

      reg [33:0] entry_late;
      reg [33:0] entry_later;
      reg        write_valid;
      reg  [2:0] write_base;
      reg [10:0] write_count;
      reg  [1:0] write_stream;
      reg [31:0] write_word;
      reg        write_enable;
      reg  [4:0] write_slot;
      reg  [8:0] write_row;
      reg [31:0] write_data;

      always @(posedge clk) begin
        entry_late <= entry;
        entry_later <= entry_late;
        write_valid <= decision_valid;
        write_base <= decision_base;
        write_count <= decision_count;
        write_stream <= entry_later[33:32];
        write_word <= entry_later[31:0];
        write_enable <= write_valid;
        write_slot <= slot_of(write_stream, block_of(write_base, write_count[10:9]));
        write_row <= write_count[8:0];
        write_data <= write_word;
      end

      // own copy of the read address
      reg  [1:0] group_stream;
      reg  [2:0] group_block;
      reg [10:0] group_sample;
      reg  [3:0] group_read_slot;
      reg  [8:0] group_read_row;

      (* keep *)
      always @(posedge clk) begin
        group_stream <= ring_stream[1:0];
        group_block <= ring_block;
        group_sample <= ring_sample;
      end

      /* verilator lint_off UNUSEDSIGNAL */
      wire [4:0] group_slot = slot_of(group_stream, block_of(group_block, group_sample[10:9]));
      /* verilator lint_on UNUSEDSIGNAL */

      always @(posedge clk) begin
        group_read_slot <= group_slot[3:0];
        group_read_row <= group_sample[8:0];
      end

      // slots 0 to 15 in sixteen 8192 x 2 memories, slots 16 to 19 in 2048 words
      reg [12:0] read_low_address;
      reg [10:0] read_high_address;

      always @(*) begin
        read_low_address = {group_read_slot[3:0], group_read_row};
        read_high_address = {group_read_slot[1:0], group_read_row};
      end

      for (p = 0; p < 16; p = p + 1) begin : low
        (* no_rw_check *)
        reg [1:0] cells [0:8191];
        reg [1:0] cells_read;
        reg [1:0] cells_q;

        always @(posedge clk) begin
          if (write_enable && !write_slot[4])
            cells[{write_slot[3:0], write_row}] <= write_data[2*p +: 2];
          cells_read <= cells[read_low_address];
          cells_q <= cells_read;
        end

        assign low_data[32*g + 2*p +: 2] = cells_q;
      end

      (* no_rw_check *)
      reg [31:0] high_cells [0:2047];
      reg [31:0] high_read;
      reg [31:0] high_q;

      always @(posedge clk) begin
        if (write_enable && write_slot[4])
          high_cells[{write_slot[1:0], write_row}] <= write_data;
        high_read <= high_cells[read_high_address];
        high_q <= high_read;
      end

      assign high_data[32*g +: 32] = high_q;

    end
  endgenerate

endmodule
