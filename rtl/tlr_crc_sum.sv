// 32-bit XOR, a module of its own so that synthesis keeps the order in which
// the partials are added
module tlr_crc_sum (
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] sum
);

    assign sum = a ^ b;

endmodule
