"""The checks of the transform bench and the simulation assertions fail on bad input."""

import pathlib
import random
import subprocess

import test_fft_core as test_fft

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "rtl-extraction" / "checks"

BROKEN_FRAME = """
module tb_broken;
  reg clk = 1'b0;
  reg rst = 1'b1;
  reg in_valid = 1'b0;
  integer k;
  always #1 clk = ~clk;
  fft_r22sdf #(.LOG2N(10)) dut (.clk(clk), .rst(rst), .in_valid(in_valid),
    .in_re(17'sd5), .in_im(-17'sd3), .out_valid(), .out_re(), .out_im(),
    .out_index(), .out_last());
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (k = 0; k < 100; k = k + 1) begin
      @(posedge clk);
      in_valid <= 1'b1;
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (20) @(posedge clk);
    $display("NO CHECK");
    $finish;
  end
endmodule
"""

PORT_CONFLICT = """
module tb_conflict;
  reg clk = 1'b0;
  reg rst = 1'b1;
  reg [3:0] active = 4'd0;
  always #1 clk = ~clk;
  bin_store dut (.clk(clk), .rst(rst),
    .claim(1'b0), .claim_stream(3'd0), .claim_record(2'd0), .claim_valid(1'b0),
    .claim_last_rep(1'b0), .write(1'b0), .write_stream(3'd0), .write_address(10'd0),
    .write_data(34'd0), .complete(1'b0), .complete_stream(3'd0), .bins_held(),
    .bins_ready(), .bins_record(), .bins_valid(), .bins_last_rep(), .bins_release(8'd0),
    .rd_stream({3'd1, 3'd2, 3'd2, 3'd2}), .rd_addr(40'd0), .rd_active(active), .rd_data());
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    active <= 4'b0101;
    repeat (4) @(posedge clk);
    $display("NO CHECK");
    $finish;
  end
endmodule
"""

QUIET_START = """
module tb_quiet;
  reg clk = 1'b0;
  reg rst = 1'b1;
  integer k;
  always #1 clk = ~clk;
  wire [1:0] fifo_rd_en, ms_marker, win_dropped, tap_valid;
  wire [7:0] win_done, win_take, bins_held, bins_ready;
  wire claim, write, complete;
  window_rings rings (.clk(clk), .rst(rst), .fifo_rd_en(fifo_rd_en), .fifo_rd_data(70'd0),
    .fifo_rd_empty(2'b11), .group_locked(2'b11), .group_valid(2'b11), .ms_marker(ms_marker),
    .arm_valid(2'b00), .arm_delay(24'd0), .arm_record(4'd0), .arm_last(2'b00), .arm_late(2'b00),
    .arm_stream_valid(8'd0),
    .retire_valid(2'b00), .retire_record(4'd0), .retire_last(2'b00),
    .win_done(win_done), .win_record(), .win_last_rep(), .win_valid(), .win_block(),
    .win_take(win_take), .win_dropped(win_dropped), .ring_stream(3'd0), .ring_block(3'd0),
    .ring_sample(11'd0), .ring_data(), .tap_valid(tap_valid), .tap_stream(), .tap_index(),
    .tap_data(), .tap_group_valid());
  extraction extract (.clk(clk), .rst(rst), .win_done(win_done), .win_record(16'd0),
    .win_last_rep(8'd0), .win_valid(8'd0), .win_block(24'd0), .win_take(win_take),
    .ring_stream(), .ring_block(), .ring_sample(), .ring_data(32'd0), .bins_held(bins_held),
    .claim(claim), .claim_stream(), .claim_record(), .claim_valid(), .claim_last_rep(),
    .write(write), .write_stream(), .write_address(), .write_data(), .complete(complete),
    .complete_stream());
  bin_store store (.clk(clk), .rst(rst), .claim(claim), .claim_stream(3'd0),
    .claim_record(2'd0), .claim_valid(1'b0), .claim_last_rep(1'b0), .write(1'b0),
    .write_stream(3'd0), .write_address(10'd0), .write_data(34'd0), .complete(1'b0),
    .complete_stream(3'd0), .bins_held(bins_held), .bins_ready(bins_ready), .bins_record(),
    .bins_valid(), .bins_last_rep(), .bins_release(8'd0), .rd_stream(12'd0), .rd_addr(40'd0),
    .rd_active(4'd0), .rd_data());
  wire [42:0] control = {fifo_rd_en, ms_marker, win_dropped, tap_valid, win_done, win_take,
                         bins_held, bins_ready, claim, write, complete};
  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (k = 0; k < 200; k = k + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        $display("UNKNOWN %b at cycle %0d", control, k);
        $finish;
      end
    end
    $display("KNOWN");
    $finish;
  end
endmodule
"""


def simulate(name, text, sources):
    BUILD.mkdir(parents=True, exist_ok=True)
    bench = BUILD / (name + ".v")
    bench.write_text(text)
    binary = BUILD / (name + ".vvp")
    subprocess.run(["iverilog", "-g2005", "-I%s" % (ROOT / "rtl" / "generated"),
                    "-o", str(binary), str(bench)] +
                   [str(ROOT / "rtl" / s) for s in sources], check=True)
    return subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=300)


def test_control_outputs_known_after_reset():
    result = simulate("tb_quiet", QUIET_START,
                      ["window_rings.v", "extraction.v", "bin_store.v", "fft_r22sdf.v",
                       "fft_butterfly.v", "fft_twiddle.v", "fft_delay.v",
                       "multiplier.v", "../sim/primitives/MULT18X18D.v"])
    assert "KNOWN" in result.stdout, result.stdout + result.stderr


def test_broken_frame_stops_simulation():
    result = simulate("tb_broken", BROKEN_FRAME,
                      ["fft_r22sdf.v", "fft_butterfly.v", "fft_twiddle.v", "fft_delay.v",
                       "multiplier.v", "../sim/primitives/MULT18X18D.v"])
    assert result.returncode != 0
    assert "frame broken after 100 of 1024 inputs" in result.stdout
    assert "NO CHECK" not in result.stdout


def test_port_conflict_stops_simulation():
    result = simulate("tb_conflict", PORT_CONFLICT, ["bin_store.v"])
    assert result.returncode != 0
    assert "engines 0 and 2 both read stream 2" in result.stdout
    assert "NO CHECK" not in result.stdout


def test_transform_bench_rejects_one_wrong_bin(monkeypatch):
    original = test_fft.write_vectors

    def corrupt(directory, frames, log2n, inverse, scale):
        original(directory, frames, log2n, inverse, scale)
        path = directory / "expected.hex"
        lines = path.read_text().splitlines()
        lines[1500] = "%x" % (int(lines[1500], 16) ^ 1)
        path.write_text("\n".join(lines) + "\n")

    monkeypatch.setattr(test_fft, "write_vectors", corrupt)
    frame = test_fft.frame_samples("noise", 1024, random.Random(3))
    monkeypatch.setattr(test_fft, "make_frames", lambda log2n, seed: [(0, 0, frame)] * 2)
    result = test_fft.run(10, 1, 0b0101010101, 3, "corrupt")
    assert result.returncode != 0
    assert "FAIL: frame 1 output 476" in result.stdout
    assert "errors 1" in result.stdout
