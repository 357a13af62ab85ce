// One column group's share of beat(x) * x^32 mod G. Bit 16*s + c of the
// group is beat bit 256*s + 16*GROUP + c.
module tlr_crc_part #(
    parameter int GROUP = 0
) (
    input  logic [63:0] bits,
    output logic [31:0] partial
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    // bit k of x^(i+32) mod G, for the group's beat bits i
    function automatic logic [63:0] part_row(input logic [4:0] k);
        logic [31:0] power;
        logic [63:0] row;
        for (int s = 0; s < 4; s++) begin
            power = 32'd1;
            for (int n = 0; n < 256*s + 16*GROUP + 32; n++) begin
                power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
            end
            for (int c = 0; c < 16; c++) begin
                row[16*s + c] = power[k];
                power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
            end
        end
        return row;
    endfunction

    for (genvar k = 0; k < 32; k++) begin : g_bit
        localparam logic [63:0] PART_ROW = part_row(5'(k));
        assign partial[k] = ^(bits & PART_ROW);
    end

endmodule
