// Egress: the tx register and the credit counter.
//
// Beats 0 to 3 are sent as they are loaded. Beat 4 is loaded with a zero CRC
// field and held for a cycle with tx_valid low while the CRC unit folds it from
// this register, and then the CRC is written into the same register and the
// beat is sent. A beat is loaded only while a credit is left.

module tlr_egress #(
    parameter int CREDITS = 8
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // crossbar
    input  logic          beat_send,
    input  logic          beat_first,
    input  logic          beat_last,
    input  logic [9:0]    beat_seq,
    input  logic [1023:0] beat_data,
    input  logic [7:0]    beat_kind,
    output logic          tx_can,
    output logic          tx_can_if_held,
    output logic          tx_can_if_sent,

    // CRC
    input  logic [31:0]   crc,
    output logic          fold_enable,
    output logic          fold_first,

    // switch core
    output logic          tx_valid,
    output logic          tx_sof,
    output logic [1023:0] tx_data,
    output logic [7:0]    tx_sector_kind,
    output logic [9:0]    tx_flit_seq,
    input  logic          tx_credit,

    output logic          ev_flit_out
);

    localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
    localparam int GROUPS = 8;

    logic                    credit_in;
    logic [CREDIT_WIDTH-1:0] credits;
    logic [CREDIT_WIDTH-1:0] credits_next;
    logic                    crc_pending;
    logic                    crc_pending_next;
    logic                    sent_next;
    logic                    sideband_clk;
    logic                    crc_field_clk;
    logic [991:0]            tx_body;
    logic [31:0]             tx_crc_field;

    // credits
    assign crc_pending_next = beat_send && beat_last;
    assign sent_next = (beat_send && !beat_last) || crc_pending;
    assign credits_next = credits + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(sent_next);

    assign tx_can = !crc_pending && credits != '0;

    // next tx_can for either send outcome
    assign tx_can_if_held = credits + CREDIT_WIDTH'(credit_in) != CREDIT_WIDTH'(crc_pending);
    assign tx_can_if_sent = !beat_last && credits + CREDIT_WIDTH'(credit_in) != CREDIT_WIDTH'(1);

    assign fold_first = tx_sof;

    // control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            credits <= '0;
            crc_pending <= 1'b0;
            fold_enable <= 1'b0;
            tx_valid <= 1'b0;
            tx_sof <= 1'b0;
            ev_flit_out <= 1'b0;
        end else begin
            credit_in <= tx_credit;
            credits <= credits_next;
            crc_pending <= crc_pending_next;
            fold_enable <= beat_send;
            tx_valid <= sent_next;
            ev_flit_out <= crc_pending;
            if (beat_send) begin
                tx_sof <= beat_first;
            end
            // the switch core never returns more than its buffer
            assert (credits_next <= CREDIT_WIDTH'(CREDITS));
        end
    end

    // tx data by groups of 32 bit columns
    // The last group's sector 3 is the CRC field, which has a gate of its own.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int SECTORS = (group == GROUPS - 1) ? 3 : 4;
        logic data_clk;

        tlr_clock_gate u_data_gate (
            .clk    (clk),
            .enable (beat_send),
            .scan_en(scan_en),
            .gclk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            for (int sector = 0; sector < SECTORS; sector++) begin
                tx_body[256*sector+32*group +: 32] <= beat_data[256*sector+32*group +: 32];
            end
        end
    end

    tlr_clock_gate u_sideband_gate (
        .clk    (clk),
        .enable (beat_send),
        .scan_en(scan_en),
        .gclk   (sideband_clk)
    );

    always_ff @(posedge sideband_clk) begin
        tx_sector_kind <= beat_kind;
        tx_flit_seq <= beat_seq;
    end

    // CRC field, zero while beat 4 is folded
    tlr_clock_gate u_crc_field_gate (
        .clk    (clk),
        .enable (beat_send || crc_pending),
        .scan_en(scan_en),
        .gclk   (crc_field_clk)
    );

    always_ff @(posedge crc_field_clk) begin
        if (crc_pending) begin
            tx_crc_field <= crc;
        end else if (beat_last) begin
            tx_crc_field <= 32'd0;
        end else begin
            tx_crc_field <= beat_data[1023:992];
        end
    end

    assign tx_data = {tx_crc_field, tx_body};

endmodule
