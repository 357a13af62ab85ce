// Partition table, one 64x28 macro

module tlr_part_ram (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [5:0]  addr,
    input  logic [27:0] wdata,
    output logic [27:0] rdata
);

    fakeram7_64x28 u_macro (
        .clk    (clk),
        .ce_in  (ce),
        .we_in  (we),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
    );

endmodule
