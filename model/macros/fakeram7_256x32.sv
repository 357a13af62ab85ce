// Behavioural model of the fakeram7_256x32 macro

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [31:0] words [256];

    // A write replaces the word, and the read port shows the old word in the
    // write cycle. An unknown we_in leaves an unknown word behind.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in !== 1'b0) begin
                words[addr_in] <= we_in ? wd_in : 'x;
            end
            rd_out <= words[addr_in];
        end else begin
            // unknown after an idle cycle, so a read taken without ce_in shows
            rd_out <= 'x;
        end
    end

endmodule
