// AHB-Lite slave on hclk and the crossing that carries its accesses to the
// control register, the counters and the tables on clk. ID and STATUS answer
// from the fabric side with no wait state. Every other access holds the bus
// with wait states while a four-phase request and acknowledge runs through
// synchronizers, the core side copying the held command when it sees the
// request and holding its read data while it acknowledges.

module tlr_ahb (
    // fabric side
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_sel,
    input  logic [15:0] ahb_addr,
    input  logic [1:0]  ahb_trans,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic        ahb_privileged,
    input  logic [31:0] ahb_wdata,
    input  logic        ahb_ready,
    output logic [31:0] ahb_rdata,
    output logic        ahb_readyout,
    output logic        ahb_resp,

    // core side
    input  logic        clk,
    input  logic        rst_n,
    output logic        traffic_enable,
    output logic        counter_clear,
    output logic        count_snapshot,
    output logic [3:0]  count_select,
    input  logic [31:0] count_value,
    output logic        tbl_req,
    output logic        tbl_write,
    output logic        tbl_route,
    output logic [9:0]  tbl_index,
    output logic [31:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic [31:0] tbl_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h544C_5201;

    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;
    localparam logic [2:0] HSIZE_WORD = 3'd2;

    localparam logic [1:0] TARGET_CONTROL = 2'd0;
    localparam logic [1:0] TARGET_COUNTER = 2'd1;
    localparam logic [1:0] TARGET_PARTITION = 2'd2;
    localparam logic [1:0] TARGET_ROUTE = 2'd3;

    typedef enum logic [1:0] {
        FABRIC_READY,
        FABRIC_ERROR,
        FABRIC_WAIT,
        FABRIC_REQUEST
    } fabric_state_t;

    typedef enum logic [2:0] {
        CORE_IDLE,
        CORE_START,
        CORE_COUNT,
        CORE_TABLE,
        CORE_DONE
    } core_state_t;

    // fabric side state
    fabric_state_t fabric_state;
    logic          readyout;
    logic          resp;
    logic [31:0]   rdata;
    logic          fabric_req;
    logic [1:0]    idle_count;
    logic          idle_seen;

    logic          phase_write;
    logic [1:0]    phase_target;
    logic [9:0]    phase_index;

    logic          held_write;
    logic [1:0]    held_target;
    logic [9:0]    held_index;
    logic [31:0]   held_wdata;

    // core side state
    core_state_t   core_state;
    logic          req_seen;
    logic          core_ack;
    logic          core_active;
    logic          core_up;

    logic          core_write;
    logic [1:0]    core_target;
    logic [9:0]    core_index;
    logic [31:0]   core_wdata;
    logic [31:0]   core_rdata;

    // synchronized views
    logic          req_synced;
    logic          ack_synced;
    logic          active_synced;
    logic          core_up_synced;

    tlr_sync u_sync_req (
        .clk(clk),
        .d  (fabric_req),
        .q  (req_synced)
    );

    tlr_sync u_sync_ack (
        .clk(hclk),
        .d  (core_ack),
        .q  (ack_synced)
    );

    tlr_sync u_sync_active (
        .clk(hclk),
        .d  (core_active),
        .q  (active_synced)
    );

    tlr_sync u_sync_core_up (
        .clk(hclk),
        .d  (core_up),
        .q  (core_up_synced)
    );

    // address decode
    logic       transfer;
    logic       is_id;
    logic       is_control;
    logic       is_status;
    logic       is_counter;
    logic       is_partition;
    logic       is_route;
    logic       is_core;
    logic       is_writable;
    logic       bad_size;
    logic       bad_alignment;
    logic       unmapped;
    logic       bad_write;
    logic       core_down;
    logic       access_error;
    logic [1:0] target;

    assign transfer = ahb_sel && ahb_ready && (ahb_trans == HTRANS_NONSEQ || ahb_trans == HTRANS_SEQ);

    assign is_id = ahb_addr[15:2] == 14'h0000;
    assign is_control = ahb_addr[15:2] == 14'h0001;
    assign is_status = ahb_addr[15:2] == 14'h0002;
    assign is_counter = ahb_addr[15:6] == 10'h004 && ahb_addr[5:2] <= 4'd8;
    assign is_partition = ahb_addr[15:8] == 8'h20;
    assign is_route = ahb_addr[15:12] == 4'h4;
    assign is_core = is_control || is_counter || is_partition || is_route;
    assign is_writable = is_control || is_partition || is_route;

    assign bad_size = ahb_size != HSIZE_WORD;
    assign bad_alignment = ahb_addr[1:0] != 2'b00;
    assign unmapped = !(is_id || is_status || is_core);
    assign bad_write = ahb_write && !(is_writable && ahb_privileged);
    assign core_down = is_core && !core_up_synced;
    assign access_error = bad_size || bad_alignment || unmapped || bad_write || core_down;

    always_comb begin
        if (is_route) begin
            target = TARGET_ROUTE;
        end else if (is_partition) begin
            target = TARGET_PARTITION;
        end else if (is_counter) begin
            target = TARGET_COUNTER;
        end else begin
            target = TARGET_CONTROL;
        end
    end

    // fabric handshake
    // A request is raised only while the core side shows idle, which covers
    // its acknowledge as well. After a fabric reset we also wait for four idle
    // samples in a row, because a request dropped by the reset may still be
    // on its way through the core's synchronizer.
    logic take;
    logic launch;
    logic complete;

    assign take = fabric_state == FABRIC_READY && transfer;
    assign launch = fabric_state == FABRIC_WAIT && core_up_synced && idle_seen && !active_synced;
    assign complete = fabric_state == FABRIC_REQUEST && ack_synced;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            idle_count <= '0;
            idle_seen <= 1'b0;
        end else if (!idle_seen) begin
            if (active_synced) begin
                idle_count <= '0;
            end else if (idle_count == 2'd3) begin
                idle_seen <= 1'b1;
            end else begin
                idle_count <= idle_count + 2'd1;
            end
        end
    end

    // fabric state machine
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            fabric_state <= FABRIC_READY;
            readyout <= 1'b1;
            resp <= 1'b0;
            fabric_req <= 1'b0;
        end else begin
            case (fabric_state)
                FABRIC_READY: begin
                    readyout <= 1'b1;
                    resp <= 1'b0;
                    if (take && access_error) begin
                        fabric_state <= FABRIC_ERROR;
                        readyout <= 1'b0;
                        resp <= 1'b1;
                    end else if (take && is_core) begin
                        fabric_state <= FABRIC_WAIT;
                        readyout <= 1'b0;
                    end
                end
                FABRIC_ERROR: begin
                    fabric_state <= FABRIC_READY;
                    readyout <= 1'b1;
                end
                FABRIC_WAIT: begin
                    if (!core_up_synced) begin
                        fabric_state <= FABRIC_ERROR;
                        resp <= 1'b1;
                    end else if (launch) begin
                        fabric_state <= FABRIC_REQUEST;
                        fabric_req <= 1'b1;
                    end
                end
                FABRIC_REQUEST: begin
                    if (!core_up_synced) begin
                        fabric_state <= FABRIC_ERROR;
                        resp <= 1'b1;
                        fabric_req <= 1'b0;
                    end else if (complete) begin
                        fabric_state <= FABRIC_READY;
                        readyout <= 1'b1;
                        fabric_req <= 1'b0;
                    end
                end
            endcase
        end
    end

    // address phase, held command and read data
    always_ff @(posedge hclk) begin
        if (take) begin
            phase_write <= ahb_write;
            phase_target <= target;
            phase_index <= ahb_addr[11:2];
        end

        if (launch) begin
            held_write <= phase_write;
            held_target <= phase_target;
            held_index <= phase_index;
            held_wdata <= ahb_wdata;
        end

        if (take && is_id) begin
            rdata <= ID_VALUE;
        end else if (take && is_status) begin
            rdata <= {31'd0, core_up_synced};
        end else if (complete) begin
            rdata <= core_rdata;
        end
    end

    assign ahb_readyout = readyout;
    assign ahb_resp = resp;
    assign ahb_rdata = rdata;

    // core acceptance
    // The edge detector resets to seen, so a request still high when the
    // core leaves reset is not taken. The fabric withdraws such a request
    // during the reset.
    logic accept;

    assign accept = core_state == CORE_IDLE && req_synced && !req_seen;

    // core state machine
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_state <= CORE_IDLE;
            req_seen <= 1'b1;
            core_ack <= 1'b0;
            core_active <= 1'b0;
            core_up <= 1'b0;
            tbl_req <= 1'b0;
            traffic_enable <= 1'b0;
            counter_clear <= 1'b0;
        end else begin
            req_seen <= req_synced;
            core_active <= req_synced || core_state != CORE_IDLE;
            core_up <= 1'b1;
            counter_clear <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (accept) begin
                        core_state <= CORE_START;
                    end
                end
                CORE_START: begin
                    if (core_target == TARGET_CONTROL) begin
                        if (core_write) begin
                            traffic_enable <= core_wdata[0];
                            counter_clear <= core_wdata[1];
                        end
                        core_ack <= 1'b1;
                        core_state <= CORE_DONE;
                    end else if (core_target == TARGET_COUNTER) begin
                        core_state <= CORE_COUNT;
                    end else begin
                        tbl_req <= 1'b1;
                        core_state <= CORE_TABLE;
                    end
                end
                CORE_COUNT: begin
                    core_ack <= 1'b1;
                    core_state <= CORE_DONE;
                end
                CORE_TABLE: begin
                    if (tbl_ack) begin
                        tbl_req <= 1'b0;
                        core_ack <= 1'b1;
                        core_state <= CORE_DONE;
                    end
                end
                default: begin
                    if (!req_synced) begin
                        core_ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // core copy of the command and read data
    always_ff @(posedge clk) begin
        if (accept) begin
            core_write <= held_write;
            core_target <= held_target;
            core_index <= held_index;
            core_wdata <= held_wdata;
        end

        if (core_state == CORE_START && core_target == TARGET_CONTROL) begin
            core_rdata <= {31'd0, traffic_enable};
        end else if (core_state == CORE_COUNT) begin
            core_rdata <= count_value;
        end else if (core_state == CORE_TABLE && tbl_ack) begin
            core_rdata <= tbl_rdata;
        end
    end

    // table port and counter snapshot
    assign tbl_write = core_write;
    assign tbl_route = core_target == TARGET_ROUTE;
    assign tbl_index = core_index;
    assign tbl_wdata = core_wdata;

    assign count_snapshot = core_state == CORE_START && core_target == TARGET_COUNTER;
    assign count_select = core_index[3:0];

endmodule
