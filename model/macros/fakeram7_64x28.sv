// Behavioural model of the fakeram7_64x28 macro

module fakeram7_64x28 (
    output logic [27:0] rd_out,
    input  logic [5:0]  addr_in,
    input  logic        we_in,
    input  logic [27:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [27:0] words [64];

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
