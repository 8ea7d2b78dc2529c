module occasion_numbering (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  ms_marker,
    input  wire [1:0]  group_locked,
    output reg  [31:0] occasion_ms,
    output reg  [63:0] group_ms,
    output reg  [1:0]  numbered,
    output reg  [1:0]  group_tick,
    output reg         ms_tick
);

    localparam [16:0] MS_CYCLES = 17'd112500;
    localparam [16:0] HALF_MS   = 17'd56250;

    reg  [16:0] phase;
    reg         phase_end;

    // Candidates are registered with the marker. The reference candidate is
    // subtracted from occasion_ms in the next cycle, the sign and zero tests of
    // the difference are registered in the cycle after, and the step is
    // applied in the fourth cycle.
    reg  [1:0]  mark;
    reg  [31:0] next_a;
    reg  [31:0] next_b;
    reg         ref_a;
    reg         ref_b;
    reg         late_half;
    reg         step_mark;
    reg  [31:0] step_value;
    reg  [31:0] step_lead;
    reg         apply_mark;
    reg         apply_ahead;
    reg  [31:0] apply_value;

    wire [31:0] nearest  = occasion_ms + {31'd0, late_half};
    wire [31:0] ref_next = ref_a ? next_a : next_b;
    wire        ref_mark = (ref_a & mark[0]) | (ref_b & mark[1]);

    // A group's number is read only while its numbered bit is set, which is
    // set with the first write, so the numbers and the step carry no reset.
    always @(posedge clk) begin
        step_value  <= ref_next;
        step_lead   <= ref_next - occasion_ms;
        apply_ahead <= !step_lead[31] && step_lead != 32'd0;
        apply_value <= step_value;

        next_a <= numbered[0] ? group_ms[31:0] + 32'd1 : nearest;
        next_b <= numbered[1] ? group_ms[63:32] + 32'd1 : nearest;
        if (mark[0])
            group_ms[31:0] <= next_a;
        if (mark[1])
            group_ms[63:32] <= next_b;
    end

    // phase_end is phase >= MS_CYCLES - 1, registered from the phase a cycle before
    wire        free_step = !step_mark && !ref_a && !ref_b && phase_end;

    always @(posedge clk) begin
        if (rst) begin
            occasion_ms <= 32'd0;
            numbered    <= 2'b00;
            group_tick  <= 2'b00;
            ms_tick     <= 1'b0;
            phase       <= 17'd0;
            phase_end   <= 1'b0;
            mark        <= 2'b00;
            ref_a       <= 1'b0;
            ref_b       <= 1'b0;
            late_half   <= 1'b0;
            step_mark   <= 1'b0;
            apply_mark  <= 1'b0;
        end else begin
            late_half   <= !apply_mark && !free_step && (phase >= HALF_MS);
            phase_end   <= !apply_mark && !free_step && (phase >= MS_CYCLES - 17'd2);
            step_mark   <= ref_mark;
            apply_mark  <= step_mark;

            mark   <= ms_marker & group_locked;
            ref_a  <= group_locked[0];
            ref_b  <= ~group_locked[0] & group_locked[1];

            group_tick <= mark;
            ms_tick    <= 1'b0;
            numbered   <= (numbered | mark) & group_locked;

            // occasion_ms never steps back, even if the new reference runs behind
            if (apply_mark) begin
                phase <= 17'd0;
                if (apply_ahead) begin
                    occasion_ms <= apply_value;
                    ms_tick     <= 1'b1;
                end
            end else if (free_step) begin
                phase       <= 17'd0;
                occasion_ms <= occasion_ms + 32'd1;
                ms_tick     <= 1'b1;
            end else if (phase != 17'h1ffff) begin
                phase <= phase + 17'd1;
            end
        end
    end

endmodule
