// Staging window of rewritten sectors, in flit order.
//
// The window is a ring of WINDOW_SECTORS entries, each with its own clock
// gates. An accepted beat writes its occupied sectors, and on beat 4 the trailer
// behind them, into the next entries. We write even the sectors that the
// crossbar sends in the same cycle, because it then frees as many entries at
// the read end. The next rw_ready comes from the crossbar, which knows how full
// the window will be.

module tlr_window #(
    parameter int WINDOW_SECTORS = 8
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              scan_en,

    // rewritten beats
    input  logic                              rw_valid,
    output logic                              rw_ready,
    input  logic [1023:0]                     rw_data,
    input  logic [7:0]                        rw_kind,
    input  logic [3:0]                        rw_keep,
    input  logic [2:0]                        rw_beat,

    // crossbar
    output logic                              accept,
    output logic [WINDOW_SECTORS-1:0][255:0]  entry_data,
    output logic [WINDOW_SECTORS-1:0][1:0]    entry_kind,
    input  logic                              ready_next
);

    // Written as a table so that it maps to two gate levels, not an adder chain.
    function automatic logic [2:0] ones(input logic [3:0] mask);
        case (mask)
            4'b0000: return 3'd0;
            4'b0001, 4'b0010, 4'b0100, 4'b1000: return 3'd1;
            4'b0111, 4'b1011, 4'b1101, 4'b1110: return 3'd3;
            4'b1111: return 3'd4;
            default: return 3'd2;
        endcase
    endfunction

    function automatic logic [WINDOW_SECTORS-1:0] rotate(input logic [WINDOW_SECTORS-1:0] value,
                                                        input logic [2:0] shift);
        return (value << shift) | (value >> (WINDOW_SECTORS - int'(shift)));
    endfunction

    localparam int GROUPS = 8;

    logic                      last_beat;
    logic [3:0]                stream_mask;
    logic [2:0]                stream_length;
    logic [3:0][3:0]           stream_source;
    logic [WINDOW_SECTORS-1:0] write_pointer;
    logic [WINDOW_SECTORS-1:0] write_pointer_next;

    assign accept = rw_valid && rw_ready;

    // occupied sectors, then trailer
    assign last_beat = rw_beat == 3'd4;
    assign stream_mask = {rw_keep[3] || last_beat, rw_keep[2:0]};
    assign stream_length = ones(stream_mask);

    // input sector of each stream element
    for (genvar k = 0; k < 4; k++) begin : g_stream
        for (genvar i = 0; i < 4; i++) begin : g_sector
            assign stream_source[k][i] = stream_mask[i] && ones(stream_mask & 4'((1 << i) - 1)) == 3'(k);
        end
    end

    // entries
    for (genvar e = 0; e < WINDOW_SECTORS; e++) begin : g_entry
        logic [3:0]   landing;
        logic [3:0]   source;
        logic         write;
        logic         kind_clk;
        logic [255:0] data_in;
        logic [1:0]   kind_in;
        logic [255:0] data;
        logic [1:0]   kind;

        // stream element landing here
        for (genvar k = 0; k < 4; k++) begin : g_landing
            assign landing[k] = write_pointer[(e - k + WINDOW_SECTORS) % WINDOW_SECTORS];
        end

        always_comb begin
            source = 4'd0;
            for (int k = 0; k < 4; k++) begin
                source = source | ({4{landing[k]}} & stream_source[k]);
            end
        end

        assign write = accept && (source != 4'd0);

        always_comb begin
            data_in = '0;
            kind_in = '0;
            for (int i = 0; i < 4; i++) begin
                data_in = data_in | ({256{source[i]}} & rw_data[256*i +: 256]);
                kind_in = kind_in | ({2{source[i]}} & rw_kind[2*i +: 2]);
            end
        end

        // data by groups of 32 bit columns
        // Bit j of a sector lies in column j, so each group's gate serves
        // only its own part of the strip.
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic data_clk;

            tlr_clock_gate u_gate (
                .clk    (clk),
                .enable (write),
                .scan_en(scan_en),
                .gclk   (data_clk)
            );

            always_ff @(posedge data_clk) begin
                data[32*group +: 32] <= data_in[32*group +: 32];
            end
        end

        tlr_clock_gate u_kind_gate (
            .clk    (clk),
            .enable (write),
            .scan_en(scan_en),
            .gclk   (kind_clk)
        );

        always_ff @(posedge kind_clk) begin
            kind <= kind_in;
        end

        assign entry_data[e] = data;
        assign entry_kind[e] = kind;
    end

    // write pointer and ready
    assign write_pointer_next = accept ? rotate(write_pointer, stream_length) : write_pointer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= WINDOW_SECTORS'(1);
            rw_ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            rw_ready <= ready_next;
        end
    end

endmodule
