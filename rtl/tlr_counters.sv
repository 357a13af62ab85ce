// Event counters, read one at a time through a snapshot register.
// The events are registered first and added a cycle later, so a snapshot
// returns the count before the increments of its own cycle.

module tlr_counters (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ev_flit_in,
    input  logic        ev_flit_out,
    input  logic [1:0]  ev_kept,
    input  logic [1:0]  ev_drop_route,
    input  logic [1:0]  ev_drop_part,
    input  logic [1:0]  ev_drop_mismatch,
    input  logic [1:0]  ev_drop_perm,
    input  logic [3:0]  ev_drop_overflow,
    input  logic        ev_framing,

    input  logic        clear,
    input  logic        snapshot,
    input  logic [3:0]  select,
    output logic [31:0] count_value
);

    localparam int COUNTERS = 9;

    logic [3:0]  step [COUNTERS];
    logic [31:0] count [COUNTERS];

    // event registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < COUNTERS; i++) begin
                step[i] <= '0;
            end
        end else begin
            step[0] <= {3'b000, ev_flit_in};
            step[1] <= {3'b000, ev_flit_out};
            step[2] <= {2'b00, ev_kept};
            step[3] <= {2'b00, ev_drop_route};
            step[4] <= {2'b00, ev_drop_part};
            step[5] <= {2'b00, ev_drop_mismatch};
            step[6] <= {2'b00, ev_drop_perm};
            step[7] <= ev_drop_overflow;
            step[8] <= {3'b000, ev_framing};
        end
    end

    // counters
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (!rst_n || clear) begin
                count[i] <= '0;
            end else begin
                count[i] <= count[i] + {28'd0, step[i]};
            end
        end
    end

    // Snapshot of one counter. Selects above 8 never arrive, because their
    // addresses are unmapped, so FRAMING takes the default arm.
    always_ff @(posedge clk) begin
        if (snapshot) begin
            case (select)
                4'd0: count_value <= count[0];
                4'd1: count_value <= count[1];
                4'd2: count_value <= count[2];
                4'd3: count_value <= count[3];
                4'd4: count_value <= count[4];
                4'd5: count_value <= count[5];
                4'd6: count_value <= count[6];
                4'd7: count_value <= count[7];
                default: count_value <= count[8];
            endcase
        end
    end

endmodule
