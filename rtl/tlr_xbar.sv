// Sector crossbar and the control of the output beats.
//
// Each cycle the crossbar builds the head flit's next output beat from the
// window and from the beat arriving in the same cycle, and sends it when four
// sectors are there, when the flit has no more occupied sectors to come, or,
// padded at its front, when beat 0 reaches its deadline. The selects are registered a cycle
// ahead. Because the late rw_keep decides whether a beat leaves, we work out
// the next state for a held and for a sent beat and pick one with beat_send.

module tlr_xbar #(
    parameter int WINDOW_SECTORS = 8,
    parameter logic [5:0] DEADLINE_AGE = 6'd10
) (
    input  logic                              clk,
    input  logic                              rst_n,

    // rewritten beat, taken by the window in the same cycle
    input  logic                              accept,
    input  logic [1023:0]                     rw_data,
    input  logic [7:0]                        rw_kind,
    input  logic [3:0]                        rw_keep,
    input  logic [2:0]                        rw_beat,
    input  logic [9:0]                        rw_seq,
    input  logic [5:0]                        rw_stamp,
    input  logic                              rw_late,
    input  logic                              rw_rest_empty,
    input  logic [5:0]                        cycle,

    // the beat on the rw interface in the next cycle, if any
    input  logic [3:0]                        upcoming_keep,
    input  logic [2:0]                        upcoming_beat,

    // window
    input  logic [WINDOW_SECTORS-1:0][255:0]  entry_data,
    input  logic [WINDOW_SECTORS-1:0][1:0]    entry_kind,
    output logic                              ready_next,

    // egress
    input  logic                              tx_can,
    input  logic                              tx_can_if_held,
    input  logic                              tx_can_if_sent,
    output logic                              beat_send,
    output logic                              beat_first,
    output logic                              beat_last,
    output logic [9:0]                        beat_seq,
    output logic [1023:0]                     beat_data,
    output logic [7:0]                        beat_kind
);

    localparam int COUNT_WIDTH = $clog2(WINDOW_SECTORS + 5);

    typedef struct packed {
        logic                   active;
        logic                   done;
        logic                   sectors_in;
        logic [COUNT_WIDTH-1:0] count;
    } flit_state_t;

    typedef struct packed {
        logic [9:0] seq;
        logic [5:0] stamp;
        logic       late;
    } flit_tag_t;

    typedef struct packed {
        flit_state_t               head;
        logic [2:0]                head_beat;
        flit_state_t               second;
        logic [WINDOW_SECTORS-1:0] read_pointer;
        logic                      armed;
        logic [3:0][WINDOW_SECTORS-1:0] window_select;
        logic [3:0][3:0]           input_select;
        logic                      trailer_select;
    } control_t;

    typedef struct packed {
        flit_tag_t head;
        flit_tag_t second;
    } tags_t;

    // empty window: output sector j takes the j-th occupied input sector
    localparam logic [15:0] IDLE_INPUT_SELECT = 16'b1000_0100_0010_0001;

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

    control_t                       control;
    control_t                       control_next;
    tags_t                          tags;
    tags_t                          tags_next;

    logic                           last_in;
    logic                           sectors_end;
    logic [2:0]                     occupied_count;
    logic [2:0]                     upcoming_length;
    logic [3:0]                     input_at_least;
    logic [3:0]                     head_short;
    flit_tag_t                      incoming_tag;
    logic                           to_head;
    logic                           to_second;
    logic                           head_take;
    logic                           second_take;
    logic                           third_take;
    logic                           complete;
    logic                           sectors_in;
    logic                           live;
    logic                           final_beat;
    logic                           full;
    logic [3:0][3:0]                input_rank;
    logic [3:0][WINDOW_SECTORS-1:0] entry_select;

    // Kept as nets so that synthesis drives each select once along the
    // datapath instead of folding the rw_keep decode into every bit of the
    // sector mux.
    (* keep *) logic [3:0][3:0]     input_source;

    // incoming beat
    assign last_in = rw_beat == 3'd4;

    // Beat 3 tells us when beat 4 holds no occupied sector, so the flit's
    // last sectors can leave a cycle before its trailer arrives.
    assign sectors_end = last_in || rw_rest_empty;
    assign occupied_count = ones(rw_keep);
    assign incoming_tag.seq = rw_seq;
    assign incoming_tag.stamp = rw_stamp;
    assign incoming_tag.late = rw_late;

    // entries that the next beat will take, trailer included
    assign upcoming_length = ones({upcoming_keep[3] || upcoming_beat == 3'd4, upcoming_keep[2:0]});

    // more than k occupied sectors
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            input_at_least[k] = occupied_count > 3'(k);
        end
    end

    // flit of the incoming beat
    assign to_head = !(control.head.active && control.head.done);
    assign to_second = !to_head && !(control.second.active && control.second.done);
    assign head_take = accept && to_head;
    assign second_take = accept && to_second;
    assign third_take = accept && !to_head && !to_second;

    // head flit lacks k+1 sectors
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            head_short[k] = control.head.count == COUNT_WIDTH'(3 - k);
        end
    end

    // send decision
    assign complete = control.head.done || (head_take && last_in);
    assign sectors_in = control.head.sectors_in || (head_take && sectors_end);
    assign live = control.head.active || head_take;
    assign final_beat = control.head_beat == 3'd4;
    assign full = control.head.count >= COUNT_WIDTH'(4)
                  || (head_take && (head_short & input_at_least) != 4'd0);
    assign beat_send = tx_can && live && (final_beat ? complete : (control.armed || sectors_in || full));

    assign beat_first = control.head_beat == 3'd0;
    assign beat_last = final_beat;
    assign beat_seq = control.head.active ? tags.head.seq : rw_seq;

    // next state for a held beat and for a sent one
    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
        localparam bit SENT = outcome == 1;

        control_t                  next;
        tags_t                     next_tags;
        tags_t                     kept_tags;
        logic                      ready;
        logic [COUNT_WIDTH-1:0]    available;
        logic [2:0]                sent_sectors;
        logic [2:0]                consumed;
        flit_state_t               head_after;
        flit_state_t               second_after;
        flit_state_t               third;
        flit_state_t               head;
        logic [2:0]                head_beat;
        flit_state_t               second;
        logic [WINDOW_SECTORS-1:0] read_pointer;
        logic                      to_head_new;
        logic [5:0]                age;
        logic [5:0]                second_age;
        logic                      late;
        logic                      armed;
        logic [3:0][3:0]           offset_select;
        logic [3:0][WINDOW_SECTORS-1:0] window_select;
        logic [3:0][3:0]           input_select;
        logic                      trailer_select;
        logic                      can;
        logic [2:0]                drain;
        logic                      flit_room;
        logic [COUNT_WIDTH:0]      fill;

        // sectors sent and entries freed
        assign available = control.head.count + (head_take ? COUNT_WIDTH'(occupied_count) : '0);

        always_comb begin
            if (control.armed) begin
                sent_sectors = 3'(control.head.count);
            end else if (full && !final_beat) begin
                sent_sectors = 3'd4;
            end else begin
                sent_sectors = 3'(available);
            end
        end

        assign consumed = SENT ? sent_sectors + 3'(final_beat) : 3'd0;

        // flits after this cycle, the second moving up after beat 4
        always_comb begin
            head_after.active = live;
            head_after.done = complete;
            head_after.sectors_in = sectors_in;
            head_after.count = available - (SENT ? COUNT_WIDTH'(sent_sectors) : '0);

            second_after.active = control.second.active || second_take;
            second_after.done = control.second.done || (second_take && last_in);
            second_after.sectors_in = control.second.sectors_in || (second_take && sectors_end);
            second_after.count = control.second.count
                                 + (second_take ? COUNT_WIDTH'(occupied_count) : '0);

            third.active = third_take;
            third.done = third_take && last_in;
            third.sectors_in = third_take && sectors_end;
            third.count = third_take ? COUNT_WIDTH'(occupied_count) : '0;

            if (SENT && final_beat) begin
                head = second_after;
                head_beat = 3'd0;
                second = third;
                next_tags.head = control.second.active ? tags.second : incoming_tag;
                next_tags.second = incoming_tag;
            end else begin
                head = head_after;
                head_beat = control.head_beat + 3'(SENT);
                second = second_after;
                next_tags.head = control.head.active ? tags.head : incoming_tag;
                next_tags.second = control.second.active ? tags.second : incoming_tag;
            end
        end

        assign read_pointer = rotate(control.read_pointer, consumed);
        assign to_head_new = !(head.active && head.done);

        // Deadline of beat 0, a cycle ahead. rw_stamp is the value cycle
        // takes at the edge t0 that captures beat 0, so the cycle that ends
        // at edge t0 + 11, the last one to load beat 0, has age 10. The age
        // wraps at 64, so each tag keeps a sticky bit once it has passed.
        assign age = cycle - next_tags.head.stamp + 6'd1;
        assign second_age = cycle - next_tags.second.stamp + 6'd1;
        assign late = next_tags.head.late || age >= DEADLINE_AGE;
        assign armed = head.active && !head.sectors_in && head_beat == 3'd0
                       && head.count < COUNT_WIDTH'(4) && late;

        always_comb begin
            kept_tags = next_tags;
            kept_tags.head.late = late;
            kept_tags.second.late = next_tags.second.late || second_age >= DEADLINE_AGE;
        end

        // Output sector j takes window entry read_pointer + d. A padded beat 0
        // puts the window's sectors last, and beat 4 puts the trailer in sector 3.
        // The entry is registered one-hot, so that each select flop drives
        // its broadcast along the datapath and nothing else.
        for (genvar j = 0; j < 4; j++) begin : g_sector
            for (genvar d = 0; d < 4; d++) begin : g_offset
                logic trailer;
                logic padded;
                logic in_order;

                assign trailer = j == 3 && head_beat == 3'd4;
                assign padded = head.count + COUNT_WIDTH'(j) == COUNT_WIDTH'(d + 4);
                assign in_order = j == d && head.count > COUNT_WIDTH'(j);
                assign offset_select[j][d] = trailer ? head.done && head.count == COUNT_WIDTH'(d)
                                                     : (armed ? padded : in_order);
                assign input_select[j][d] = !trailer && !armed && to_head_new
                                            && head.count + COUNT_WIDTH'(d) == COUNT_WIDTH'(j);
            end
        end

        assign trailer_select = head_beat == 3'd4 && !head.done;

        for (genvar j = 0; j < 4; j++) begin : g_window
            logic [3:0][WINDOW_SECTORS-1:0] term;

            for (genvar d = 0; d < 4; d++) begin : g_offset
                assign term[d] = {WINDOW_SECTORS{offset_select[j][d]}} & rotate(read_pointer, 3'(d));
            end

            assign window_select[j] = term[0] | term[1] | term[2] | term[3];
        end

        // registered state
        assign next.head = head;
        assign next.head_beat = head_beat;
        assign next.second = second;
        assign next.read_pointer = read_pointer;
        assign next.armed = armed;
        assign next.window_select = window_select;
        assign next.input_select = input_select;
        assign next.trailer_select = trailer_select;

        // Room for the next beat's sectors and trailer, counting the entries
        // that the next cycle is sure to free. A beat for the head flit
        // always fits when a beat can leave, because the head flit then
        // takes at least what it adds or holds fewer than four entries.
        assign can = SENT ? tx_can_if_sent : tx_can_if_held;
        assign fill = (COUNT_WIDTH+1)'(head.count) + (COUNT_WIDTH+1)'(head.done)
                      + (COUNT_WIDTH+1)'(second.count) + (COUNT_WIDTH+1)'(second.done);

        always_comb begin
            if (!can) begin
                drain = 3'd0;
            end else if (to_head_new) begin
                drain = 3'd4;
            end else if (head_beat == 3'd4) begin
                drain = 3'(head.count) + 3'd1;
            end else if (head.count >= COUNT_WIDTH'(4)) begin
                drain = 3'd4;
            end else begin
                drain = 3'(head.count);
            end
        end

        assign flit_room = !(head.active && head.done && second.active && second.done)
                           || (head_beat == 3'd4 && can);
        assign ready = flit_room && int'(fill) + int'(upcoming_length) <= WINDOW_SECTORS + int'(drain);
    end

    // outcome
    assign control_next = beat_send ? g_outcome[1].next : g_outcome[0].next;
    assign tags_next = beat_send ? g_outcome[1].kept_tags : g_outcome[0].kept_tags;
    assign ready_next = beat_send ? g_outcome[1].ready : g_outcome[0].ready;

    // state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            control <= '0;
            control.read_pointer <= WINDOW_SECTORS'(1);
            control.input_select <= IDLE_INPUT_SELECT;
        end else begin
            control <= control_next;
        end
    end

    always_ff @(posedge clk) begin
        tags <= tags_next;
    end

    // trailer never marked occupied, and the window never overfilled
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(accept && last_in && rw_keep[3]));
            assert (int'(control.head.count) + int'(control.head.done) + int'(control.second.count)
                    + int'(control.second.done) <= WINDOW_SECTORS);
        end
    end

    // rank of each occupied input sector
    for (genvar rank = 0; rank < 4; rank++) begin : g_rank
        for (genvar i = 0; i < 4; i++) begin : g_sector
            assign input_rank[rank][i] = rw_keep[i] && ones(rw_keep & 4'((1 << i) - 1)) == 3'(rank);
        end
    end

    // sector muxes
    assign entry_select = control.window_select;

    for (genvar j = 0; j < 4; j++) begin : g_out
        logic [3:0][3:0] input_term;

        for (genvar d = 0; d < 4; d++) begin : g_offset
            assign input_term[d] = {4{control.input_select[j][d]}} & input_rank[d];
        end
        assign input_source[j] = input_term[0] | input_term[1] | input_term[2] | input_term[3]
                                 | {j == 3 && control.trailer_select, 3'd0};

        always_comb begin
            beat_data[256*j +: 256] = '0;
            beat_kind[2*j +: 2] = '0;
            for (int e = 0; e < WINDOW_SECTORS; e++) begin
                beat_data[256*j +: 256] = beat_data[256*j +: 256] | ({256{entry_select[j][e]}} & entry_data[e]);
                beat_kind[2*j +: 2] = beat_kind[2*j +: 2] | ({2{entry_select[j][e]}} & entry_kind[e]);
            end
            for (int i = 0; i < 4; i++) begin
                beat_data[256*j +: 256] = beat_data[256*j +: 256] | ({256{input_source[j][i]}} & rw_data[256*i +: 256]);
                beat_kind[2*j +: 2] = beat_kind[2*j +: 2] | ({2{input_source[j][i]}} & rw_kind[2*i +: 2]);
            end
        end
    end

endmodule
