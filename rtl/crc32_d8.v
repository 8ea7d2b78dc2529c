module crc32_d8 (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] next
);

    // reflected polynomial, least significant bit first
    integer i;
    always @* begin
        next = crc;
        for (i = 0; i < 8; i = i + 1)
            next = {1'b0, next[31:1]} ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end

endmodule
