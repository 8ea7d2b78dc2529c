module search_array #(
  parameter OFFSETS = 21
) (
  input  wire         clk,
  input  wire         rst,

  input  wire [3:0]   acc_valid,
  input  wire [15:0]  acc_slot,
  input  wire [39:0]  acc_addr,
  input  wire [71:0]  acc_power,
  input  wire [3:0]   acc_first,
  input  wire [7:0]   acc_record,
  input  wire [3:0]   acc_end,
  input  wire [3:0]   occ_end,
  input  wire [7:0]   occ_end_record,
  output wire [63:0]  slot_busy,

  input  wire [39:0]  rec_v0,
  input  wire [39:0]  rec_v1,
  input  wire [15:0]  rec_step,
  output wire [1:0]   search_record,
  input  wire [9:0]   search_ncs,
  input  wire [63:0]  search_mask,
  output wire [1:0]   report_record,
  input  wire [31:0]  report_occasion,
  input  wire [31:0]  report_start_ms,
  input  wire [3:0]   report_beam,
  input  wire [4:0]   report_repetitions,
  input  wire [15:0]  report_threshold,
  input  wire [31:0]  rec_streams_all,
  input  wire [3:0]   rec_streams_any_invalid,
  input  wire         occasion_dropped,

  output wire         rpt_valid,
  output wire [31:0]  rpt_data,
  output wire         rpt_last,
  input  wire         rpt_ready,
  output wire         rec_free,
  output wire [1:0]   rec_free_id
);

  wire [3:0]  occ_valid;
  wire [7:0]  occ_record;
  wire [63:0] occ_slots;
  wire [3:0]  occ_pop;
  wire [3:0]  rd_en;
  wire [3:0]  rd_slot;
  wire [15:0] rd_slot_select;
  wire [9:0]  rd_addr;
  wire [71:0] rd_data;
  wire [3:0]  slot_done;
  wire [3:0]  slot_done_index;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : engine
      profile_bank #(.ENGINE(e), .OFFSETS(OFFSETS)) bank (
        .clk(clk),
        .rst(rst),
        .acc_valid(acc_valid[e]),
        .acc_slot(acc_slot[4*e +: 4]),
        .acc_addr(acc_addr[10*e +: 10]),
        .acc_power(acc_power[18*e +: 18]),
        .acc_first(acc_first[e]),
        .acc_record(acc_record[2*e +: 2]),
        .acc_end(acc_end[e]),
        .occ_end(occ_end[e]),
        .occ_end_record(occ_end_record[2*e +: 2]),
        .slot_busy(slot_busy[16*e +: 16]),
        .occ_valid(occ_valid[e]),
        .occ_record(occ_record[2*e +: 2]),
        .occ_slots(occ_slots[16*e +: 16]),
        .occ_pop(occ_pop[e]),
        .rd_en(rd_en[e]),
        .rd_slot(rd_slot),
        .rd_slot_select(rd_slot_select),
        .rd_addr(rd_addr),
        .rd_data(rd_data[18*e +: 18]),
        .slot_done(slot_done[e]),
        .slot_done_index(slot_done_index)
      );
    end
  endgenerate

  wire        result_valid;
  wire [1:0]  result_record;
  wire        result_no_data;
  wire [33:0] result_noise0;
  wire [33:0] result_noise1;
  wire [5:0]  cand_addr;
  wire        cand_valid;
  wire [46:0] cand_data;
  wire        result_release;

  // Record reads return a cycle after the record number. The search takes the
  // record of the bank 0 queue head a cycle after the head, and the report
  // builder's record is held from the start of the search.
  assign search_record = occ_record[1:0];
  assign report_record = result_record;

  zone_search #(.OFFSETS(OFFSETS)) search (
    .clk(clk),
    .rst(rst),
    .occ_valid(occ_valid),
    .occ_record(occ_record),
    .occ_slots(occ_slots),
    .occ_pop(occ_pop),
    .rd_en(rd_en),
    .rd_slot(rd_slot),
    .rd_slot_select(rd_slot_select),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .slot_done(slot_done),
    .slot_done_index(slot_done_index),
    .rec_v0(rec_v0),
    .rec_v1(rec_v1),
    .rec_step(rec_step),
    .search_ncs(search_ncs),
    .search_mask(search_mask),
    .result_valid(result_valid),
    .result_record(result_record),
    .result_no_data(result_no_data),
    .result_noise0(result_noise0),
    .result_noise1(result_noise1),
    .cand_addr(cand_addr),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .result_release(result_release)
  );

  merge_report #(.OFFSETS(OFFSETS)) merge (
    .clk(clk),
    .rst(rst),
    .result_valid(result_valid),
    .result_record(result_record),
    .result_no_data(result_no_data),
    .result_noise0(result_noise0),
    .result_noise1(result_noise1),
    .cand_addr(cand_addr),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .result_release(result_release),
    .rec_step(rec_step),
    .report_occasion(report_occasion),
    .report_start_ms(report_start_ms),
    .report_beam(report_beam),
    .report_repetitions(report_repetitions),
    .report_threshold(report_threshold),
    .rec_streams_all(rec_streams_all),
    .rec_streams_any_invalid(rec_streams_any_invalid),
    .occasion_dropped(occasion_dropped),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .rec_free(rec_free),
    .rec_free_id(rec_free_id)
  );

endmodule
