// The CRC unit as first built, with one XOR tree per remainder bit over the
// whole beat, kept as the reference of tests/crc_equivalence.sh

module tlr_crc_reference (
    input  logic          clk,
    input  logic [1023:0] beat,
    input  logic          fold_enable,
    input  logic          fold_first,
    output logic [31:0]   crc
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    // x^n mod G
    function automatic logic [31:0] power_of_x(input int n);
        logic [31:0] power;
        power = 32'd1;
        for (int i = 0; i < n; i++) begin
            power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
        end
        return power;
    endfunction

    // bit k of x^(i+32) mod G, for beat bit i
    function automatic logic [1023:0] tree_row(input logic [4:0] k);
        logic [31:0] power;
        logic [1023:0] row;
        power = power_of_x(32);
        for (int i = 0; i < 1024; i++) begin
            row[i] = power[k];
            power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
        end
        return row;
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

    logic [31:0] remainder;
    logic [31:0] beat_term;
    logic [31:0] carried;

    // XOR tree and fold matrix
    for (genvar k = 0; k < 32; k++) begin : g_bit
        localparam logic [1023:0] TREE_ROW = tree_row(5'(k));
        localparam logic [31:0] FOLD_ROW = fold_row(5'(k));
        assign beat_term[k] = ^(beat & TREE_ROW);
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
