// Flit CRC, folded one output beat at a time from the tx register.
//
// In the cycle after a beat is loaded, the beat is reduced to
// beat(x) * x^32 mod G and the running remainder, times x^1024 mod G, is added.
// The reduction is done in 16 groups of 16 bit columns. Each group reduces
// its 64 bits to a 32-bit partial remainder where its columns lie, and a tree
// of 32-bit XORs adds the partials, so only 32 wires per level run along the
// strip. Beat 0 starts from a zero remainder. Beat 4 is loaded with a zero
// CRC field, so the fold in its cycle gives the flit CRC, which egress writes
// into the same register. The matrices are worked out by the constant
// functions below.

module tlr_crc (
    input  logic          clk,
    input  logic [1023:0] beat,
    input  logic          fold_enable,
    input  logic          fold_first,
    output logic [31:0]   crc
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
    localparam int GROUPS = 16;

    // x^n mod G
    function automatic logic [31:0] power_of_x(input int n);
        logic [31:0] power;
        power = 32'd1;
        for (int i = 0; i < n; i++) begin
            power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
        end
        return power;
    endfunction

    // bit k of x^(j+1024) mod G, for remainder bit j
    function automatic logic [31:0] fold_row(input logic [4:0] k);
        logic [31:0] power;
        logic [31:0] row;
        power = power_of_x(1024);
        for (int j = 0; j < 32; j++) begin
            row[j] = power[k];
            power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
        end
        return row;
    endfunction

    // partial remainders by column group
    // Beat bit 256*s + c lies in column c, so group g takes columns 16*g to
    // 16*g + 15 of all four sectors.
    logic [GROUPS-1:0][31:0] partial;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [63:0] bits;

        for (genvar s = 0; s < 4; s++) begin : g_sector
            assign bits[16*s +: 16] = beat[256*s + 16*g +: 16];
        end

        tlr_crc_part #(.GROUP(g)) u_part (
            .bits   (bits),
            .partial(partial[g])
        );
    end

    // sum of the partials, neighbours first
    logic [7:0][31:0] sum_1;
    logic [3:0][31:0] sum_2;
    logic [1:0][31:0] sum_3;
    logic [31:0]      beat_term;

    for (genvar i = 0; i < 8; i++) begin : g_sum_1
        tlr_crc_sum u_sum (.a(partial[2*i]), .b(partial[2*i + 1]), .sum(sum_1[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : g_sum_2
        tlr_crc_sum u_sum (.a(sum_1[2*i]), .b(sum_1[2*i + 1]), .sum(sum_2[i]));
    end

    for (genvar i = 0; i < 2; i++) begin : g_sum_3
        tlr_crc_sum u_sum (.a(sum_2[2*i]), .b(sum_2[2*i + 1]), .sum(sum_3[i]));
    end

    tlr_crc_sum u_sum_4 (.a(sum_3[0]), .b(sum_3[1]), .sum(beat_term));

    // fold matrix
    logic [31:0] remainder;
    logic [31:0] carried;

    for (genvar k = 0; k < 32; k++) begin : g_bit
        localparam logic [31:0] FOLD_ROW = fold_row(5'(k));
        assign carried[k] = ^(remainder & FOLD_ROW);
    end

    assign crc = beat_term ^ (fold_first ? 32'd0 : carried);

    // running remainder
    always_ff @(posedge clk) begin
        if (fold_enable) begin
            remainder <= crc;
        end
    end

endmodule
