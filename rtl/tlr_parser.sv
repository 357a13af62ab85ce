// Slot parser, pair queue and lookup issue.
// A beat is parsed in two cycles: the first finds its header and data slots, with the
// data count carried from the previous beat, and the second numbers the fields, returns
// the slot classes to the hold buffer and pushes the keys as pairs (field 2i for pipe A,
// 2i+1 for pipe B) into the pair queue. One pair leaves the queue per cycle for both
// pipes, except that a gap between beats lets a held-back even field go ahead alone.
// Table accesses are arbitrated here rather than in a lookup pipe, because only the
// issue point sees the banks that both halves of the next pair read.

module tlr_parser #(
  parameter int HOLD_BEATS = 12,
  localparam int ENTRY_BITS = $clog2(HOLD_BEATS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ingress register
  // Only the first 35 bits of each slot are parsed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0]         in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  in_valid,
  input  logic [7:0]            in_kind,
  input  logic [2:0]            in_beat,
  input  logic [1:0]            in_flit,
  input  logic [ENTRY_BITS-1:0] in_entry,

  // slot classes, to the hold buffer
  output logic                  class_valid,
  output logic [ENTRY_BITS-1:0] class_entry,
  output logic [15:0]           class_code,
  output logic [31:0]           class_owner,
  output logic [3:0]            class_need,
  output logic [3:0]            class_keep,

  // last beat of a flit left the hold buffer
  input  logic                  flit_departed,

  // table port
  input  logic                  tbl_req,
  input  logic                  tbl_route,
  input  logic [1:0]            tbl_bank,
  output logic                  tbl_go,
  output logic                  tbl_ack,

  // keys to the lookup pipes
  output logic                  key_a_valid,
  output logic [5:0]            key_a_source,
  output logic [9:0]            key_a_accel,
  output logic [2:0]            key_a_type,
  output logic [10:0]           key_a_tag,
  output logic                  key_b_valid,
  output logic [5:0]            key_b_source,
  output logic [9:0]            key_b_accel,
  output logic [2:0]            key_b_type,
  output logic [10:0]           key_b_tag,

  // issued pair, to the rewrite
  output logic                  issue_valid,
  output logic                  issue_context,
  output logic [2:0]            issue_pair,
  output logic                  issue_lone,

  output logic [3:0]            ev_drop_overflow
);

  localparam int FIELDS = 14;

  // Pending pairs always belong to beats in the hold buffer. Any run of HOLD_BEATS beats
  // holds at most this many pairs (21 for 12 beats, as in 2 + 5 + 5 beats or 1 + 5 + 5 +
  // 1), so the queue never overflows and the parser never stalls. A beat pushes up to four
  // pairs, so the queue is built as four lanes and rounded up to a multiple of four.
  localparam int PAIR_BOUND = 7 * ((HOLD_BEATS + 7) / 5);
  localparam int PAIR_DEPTH = 4 * ((PAIR_BOUND + 3) / 4);
  localparam int POINTER_BITS = $clog2(PAIR_DEPTH);
  localparam int COUNT_BITS = $clog2(PAIR_DEPTH + 1);

  localparam logic [1:0] CLASS_PASS = 2'd0;
  localparam logic [1:0] CLASS_HEADER = 2'd1;
  localparam logic [1:0] CLASS_DATA = 2'd2;
  localparam logic [1:0] CLASS_ZERO = 2'd3;

  typedef struct packed {
    logic [10:0] tag;
    logic [9:0]  accel;
    logic [5:0]  source;
    logic [2:0]  type_bits;
  } field_key_t;

  typedef struct packed {
    field_key_t  pipe_a;
    field_key_t  pipe_b;
    logic        lone;
    logic        b_only;
    logic [1:0]  flit;
    logic [2:0]  index;
  } key_pair_t;

  // first cycle: slot fields
  logic [3:0]  slot_type [8];
  logic [3:0]  slot_length [8];
  field_key_t  slot_key [8];
  logic [15:0] free_next [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_type[slot] = in_data[128*slot +: 4];
    assign slot_length[slot] = in_data[128*slot+4 +: 4];
    assign slot_key[slot] = {in_data[128*slot+24 +: 11], in_data[128*slot+14 +: 10], in_data[128*slot+8 +: 6], in_data[128*slot +: 3]};
    assign free_next[slot] = 16'd1 << ((slot_type[slot] != 4'd0) ? slot_length[slot] : 4'd0);
  end

  // first cycle: data count through the beat
  // The count is one-hot, and each sector advances it over both of its slots at once,
  // so the chain through the beat is four sectors deep rather than eight slots.
  logic [15:0] carry_owed;
  logic [15:0] owed [5];
  logic [7:0]  header_slot;
  logic [7:0]  data_slot;

  assign owed[0] = (in_beat == 3'd0) ? 16'd1 : carry_owed;

  for (genvar sector = 0; sector < 4; sector++) begin : g_sector
    logic        parsed;
    logic [15:0] owed_in;
    logic        odd_free;
    logic [15:0] owed_out;

    assign parsed = (in_kind[2*sector +: 2] == 2'd1) && !(in_beat == 3'd4 && sector == 3);
    assign owed_in = owed[sector];
    assign odd_free = owed_in[1] | (owed_in[0] & free_next[2*sector][0]);
    assign owed_out = (owed_in >> 2) | ({16{owed_in[0]}} & (free_next[2*sector] >> 1)) | ({16{odd_free}} & free_next[2*sector+1]);
    assign owed[sector+1] = parsed ? owed_out : owed_in;

    assign header_slot[2*sector] = parsed & owed_in[0] & (slot_type[2*sector] != 4'd0);
    assign data_slot[2*sector] = parsed & !owed_in[0];
    assign header_slot[2*sector+1] = parsed & odd_free & (slot_type[2*sector+1] != 4'd0);
    assign data_slot[2*sector+1] = parsed & !odd_free;
  end

  // first cycle: header ranks
  // A one-hot count of the headers ahead of each slot runs beside the data count, so the
  // second cycle numbers fields and orders keys by selection rather than by adding.
  logic [8:0] rank_before [9];

  assign rank_before[0] = 9'd1;

  for (genvar slot = 0; slot < 8; slot++) begin : g_count
    assign rank_before[slot+1] = header_slot[slot] ? {rank_before[slot][7:0], 1'b0} : rank_before[slot];
  end

  // first cycle register
  logic                  parsed_valid;
  logic [7:0]            parsed_header;
  logic [7:0]            parsed_data;
  logic [7:0]            parsed_rank [8];
  logic [7:0]            parsed_more;
  field_key_t            parsed_key [8];
  logic [7:0]            parsed_kind;
  logic [2:0]            parsed_beat;
  logic                  parsed_last;
  logic [1:0]            parsed_flit;
  logic [ENTRY_BITS-1:0] parsed_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parsed_valid <= 1'b0;
      carry_owed <= 16'd1;
    end else begin
      parsed_valid <= in_valid;
      if (in_valid) begin
        carry_owed <= owed[4];
      end
    end
  end

  // parsed_more[k] is set when the beat holds more than k headers
  always_ff @(posedge clk) begin
    parsed_header <= header_slot;
    parsed_data <= data_slot;
    for (int slot = 0; slot < 8; slot++) begin
      parsed_rank[slot] <= rank_before[slot][7:0];
      parsed_more[slot] <= |(rank_before[8] >> (slot + 1));
      parsed_key[slot] <= slot_key[slot];
    end
    parsed_kind <= in_kind;
    parsed_beat <= in_beat;
    parsed_last <= in_beat == 3'd4;
    parsed_flit <= in_flit;
    parsed_entry <= in_entry;
  end

  // second cycle: field numbers
  // The field count stops at 15, one past the last looked-up field, so that data slots
  // carried into a later beat still know whether their field was looked up. field_room[k]
  // is set while a field k places past the count would still be looked up.
  logic [3:0] field_base;
  logic [7:0] field_room;
  logic [7:0] keyed_more;
  logic [3:0] header_count;
  logic [4:0] beat_sum;
  logic [4:0] base_next;
  logic [3:0] need;
  logic       last_beat;

  function automatic logic [3:0] count_of(logic [8:0] one_hot);
    count_of = '0;
    for (int value = 0; value < 9; value++) begin
      if (one_hot[value]) begin
        count_of = count_of | 4'(value);
      end
    end
  endfunction

  assign last_beat = parsed_last;
  assign keyed_more = parsed_more & field_room;
  assign header_count = 4'($countones(parsed_more));
  assign beat_sum = {1'b0, field_base} + {1'b0, header_count};
  assign need = (beat_sum > 5'(FIELDS)) ? 4'(FIELDS) : beat_sum[3:0];
  assign base_next = last_beat ? 5'd0 : ((beat_sum > 5'd15) ? 5'd15 : beat_sum);

  // second cycle: slot classes and sector occupancy
  for (genvar slot = 0; slot < 8; slot++) begin : g_class
    logic       used;
    logic [3:0] through;
    logic [4:0] sum;

    assign used = parsed_header[slot] | parsed_data[slot];
    assign through = count_of(parsed_header[slot] ? {parsed_rank[slot], 1'b0} : {1'b0, parsed_rank[slot]});
    assign sum = {1'b0, field_base} + {1'b0, through};
    assign class_owner[4*slot +: 4] = sum[3:0] - 4'd1;

    always_comb begin
      if (!used) begin
        class_code[2*slot +: 2] = CLASS_PASS;
      end else if (sum > 5'(FIELDS)) begin
        class_code[2*slot +: 2] = CLASS_ZERO;
      end else if (parsed_header[slot]) begin
        class_code[2*slot +: 2] = CLASS_HEADER;
      end else begin
        class_code[2*slot +: 2] = CLASS_DATA;
      end
    end
  end

  for (genvar sector = 0; sector < 4; sector++) begin : g_keep
    logic [1:0] kind;
    logic       used;

    assign kind = parsed_kind[2*sector +: 2];
    assign used = |(parsed_header[2*sector +: 2] | parsed_data[2*sector +: 2]);
    assign class_keep[sector] = (kind != 2'd0) && (kind != 2'd1 || used) && !(last_beat && sector == 3);
  end

  assign class_valid = parsed_valid;
  assign class_entry = parsed_entry;
  assign class_need = need;

  // second cycle: pairs
  // An even field held back from the previous beat leads the sequence, and on the last
  // beat an odd field left over goes alone to pipe A. Counts are kept as thermometer codes
  // (total_more[m]: more than m keys in the sequence) to keep this cycle shallow.
  logic       pending_valid;
  logic       pending_sent;
  field_key_t pending_key;
  logic [2:0] pending_index;
  logic [1:0] pending_flit;
  logic [8:0] total_more;
  logic       total_odd;
  logic [3:0] pair_push;
  logic [2:0] pushed;
  logic [2:0] pair_base;
  field_key_t first_key;
  field_key_t last_key;
  logic [7:0] last_rank;

  assign pair_base = 3'(field_base >> 1);
  assign last_rank = keyed_more & ~(keyed_more >> 1);
  assign total_more = pending_valid ? {keyed_more, 1'b1} : {1'b0, keyed_more};

  always_comb begin
    total_odd = 1'b0;
    for (int more = 0; more < 9; more += 2) begin
      total_odd = total_odd | (total_more[more] & ((more == 8) || !total_more[more+1]));
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_push[pair] = last_beat ? total_more[2*pair] : total_more[2*pair+1];
    end
    // a held-back field already sent gets no pair without a partner
    pair_push[0] = pair_push[0] & (keyed_more[0] | !pending_sent);
  end

  assign pushed = 3'($countones(pair_push));

  always_comb begin
    first_key = '0;
    last_key = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (parsed_header[slot] && parsed_rank[slot][0]) begin
        first_key = first_key | parsed_key[slot];
      end
      if (parsed_header[slot] && (parsed_rank[slot] & last_rank) != 8'd0) begin
        last_key = last_key | parsed_key[slot];
      end
    end
  end

  // field count and held-back field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_base <= 4'd0;
      field_room <= 8'hFF;
      pending_valid <= 1'b0;
    end else if (parsed_valid) begin
      field_base <= base_next[3:0];
      for (int room = 0; room < 8; room++) begin
        field_room[room] <= (base_next + 5'(room)) < 5'(FIELDS);
      end
      pending_valid <= !last_beat & total_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (parsed_valid && !last_beat && total_odd && keyed_more[0]) begin
      pending_key <= last_key;
      pending_index <= pair_base + pushed;
      pending_flit <= parsed_flit;
    end
  end

  // pair queue
  key_pair_t               queue [PAIR_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [PAIR_DEPTH-1:0]   read_select;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [POINTER_BITS:0]   pointer_sum;
  logic                    queue_empty;
  logic                    pop;
  key_pair_t               lane_pair [4];
  logic                    lane_valid [4];
  logic [POINTER_BITS-1:0] lane_position [4];

  function automatic logic [POINTER_BITS-1:0] wrapped(logic [POINTER_BITS:0] position);
    if (position >= (POINTER_BITS + 1)'(PAIR_DEPTH)) begin
      wrapped = POINTER_BITS'(position - (POINTER_BITS + 1)'(PAIR_DEPTH));
    end else begin
      wrapped = position[POINTER_BITS-1:0];
    end
  endfunction

  // queue lanes
  // Lane l takes the pair whose queue position falls in lane l. Its keys are picked from
  // the beat's slots in one AND-OR, with the lane's sequence position shifted in one-hot
  // form for a held-back field, so the wide key bits pass only one select before the
  // queue.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]            offset;
    logic [POINTER_BITS:0] sum;
    field_key_t            lane_key [2];
    logic                  lane_lone;

    assign offset = 2'(lane) - write_pointer[1:0];
    assign sum = {1'b0, write_pointer} + (POINTER_BITS + 1)'(offset);
    assign lane_valid[lane] = parsed_valid & pair_push[offset];
    assign lane_position[lane] = wrapped(sum);

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [7:0] position;
      logic [7:0] wanted;

      assign position = 8'd1 << {offset, 1'(half)};

      always_comb begin
        wanted = pending_valid ? (position >> 1) : position;
        lane_key[half] = (pending_valid && position[0]) ? pending_key : '0;
        for (int slot = 0; slot < 8; slot++) begin
          if (parsed_header[slot] && (parsed_rank[slot] & wanted) != 8'd0) begin
            lane_key[half] = lane_key[half] | parsed_key[slot];
          end
        end
      end
    end

    assign lane_lone = last_beat & total_more[{1'b0, offset, 1'b0}] & !total_more[{1'b0, offset, 1'b1}];
    assign lane_pair[lane] = {lane_key[0], lane_key[1], lane_lone, pending_sent & (offset == 2'd0), parsed_flit, pair_base + 3'(offset)};
  end

  for (genvar entry = 0; entry < PAIR_DEPTH; entry++) begin : g_entry
    logic      enable;
    logic      entry_clock;
    key_pair_t pair;

    assign enable = lane_valid[entry % 4] & (lane_position[entry % 4] == POINTER_BITS'(entry));

    tlr_clock_gate u_gate (
      .clk    (clk),
      .enable (enable),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      pair <= lane_pair[entry % 4];
    end

    assign queue[entry] = pair;
  end

  assign pointer_sum = {1'b0, write_pointer} + (POINTER_BITS + 1)'(parsed_valid ? pushed : 3'd0);

  assign next_pointer = (read_pointer == POINTER_BITS'(PAIR_DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= PAIR_DEPTH'(1);
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      write_pointer <= wrapped(pointer_sum);
      if (pop) begin
        read_pointer <= next_pointer;
        read_select <= {read_select[PAIR_DEPTH-2:0], read_select[PAIR_DEPTH-1]};
      end
      queue_count <= count_next;
      queue_empty <= count_next == '0;
    end
  end

  // queue head register
  // The oldest pair is kept in a register, loaded from the next entry when a pair leaves
  // or from the push that lands in the head position, so that the SRAM pins start from
  // flops.
  key_pair_t head_pair;
  logic      bank_hit;
  key_pair_t head_next;
  key_pair_t head_if_pop;
  key_pair_t head_if_hold;

  always_comb begin
    head_if_pop = '0;
    for (int entry = 0; entry < PAIR_DEPTH; entry++) begin
      head_if_pop = head_if_pop | ({$bits(key_pair_t){read_select[(entry + PAIR_DEPTH - 1) % PAIR_DEPTH]}} & queue[entry]);
    end
    head_if_hold = head_pair;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_position[lane] == next_pointer) begin
        head_if_pop = lane_pair[lane];
      end
      if (lane_valid[lane] && lane_position[lane] == read_pointer) begin
        head_if_hold = lane_pair[lane];
      end
    end
  end

  assign head_next = pop ? head_if_pop : head_if_hold;

  always_ff @(posedge clk) begin
    head_pair <= head_next;
    bank_hit <= (!head_next.b_only & (head_next.pipe_a.accel[9:8] == tbl_bank)) | (!head_next.lone & (head_next.pipe_b.accel[9:8] == tbl_bank));
  end

  // next pair
  // When the queue is empty, a held-back field goes out with the first header of the beat
  // being parsed, or alone if that is the last beat and holds no header, a cycle before
  // the push would let it. Without this, beat 0 of a flit ending on an even field waits
  // one cycle longer than the latency budget allows. That pair is the first one the
  // second cycle pushes, so the bypass counts as a pop of it and the push logic does not
  // depend on it.
  key_pair_t  candidate;
  logic       bypass_ready;
  logic       bypass_issue;
  logic       alone_issue;
  logic       queue_issue;
  logic [1:0] pending_distance;
  logic [1:0] departed_flit;
  logic [1:0] head_distance;
  logic       want_issue;
  logic       want_pipe_a;
  logic       pending_issue;
  logic       issue;

  assign bypass_ready = queue_empty & pending_valid & parsed_valid & (parsed_more[0] | (last_beat & !pending_sent));

  always_comb begin
    if (queue_empty) begin
      candidate.pipe_a = pending_key;
      candidate.pipe_b = first_key;
      candidate.lone = !parsed_valid | !parsed_more[0];
      candidate.b_only = pending_sent;
      candidate.flit = pending_flit;
      candidate.index = pending_index;
    end else begin
      candidate = head_pair;
    end
  end

  // The rewrite keeps results for two flits. A pair of a flit two ahead of the oldest one
  // in the hold buffer waits until that flit has left, which never happens at the full
  // rate and only under back-pressure from the rw interface. Whether the next head may
  // issue is worked out a cycle ahead and registered, because the issue decision drives
  // the SRAM enables across the gap to the macro zone. It uses the departures known at
  // the start of the cycle, so a departure frees its store one cycle later than it could,
  // which keeps the rewrite's pop out of this path.
  assign count_next = queue_count + (parsed_valid ? COUNT_BITS'(pushed) : '0) - COUNT_BITS'(pop);
  assign head_distance = head_next.flit - departed_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departed_flit <= 2'd0;
      want_issue <= 1'b0;
      want_pipe_a <= 1'b0;
    end else begin
      departed_flit <= departed_flit + 2'(flit_departed);
      want_issue <= (count_next != '0) & (head_distance < 2'd2);
      want_pipe_a <= (count_next != '0) & (head_distance < 2'd2) & !head_next.b_only;
    end
  end

  // table access arbitration
  // A route access goes in a cycle whose pair reads other banks, and after 16 cycles
  // without one it takes the cycle and the pair waits. A partition access takes the next
  // cycle whatever the pair needs. A request is registered before it competes, and the
  // bypass is not taken while one waits, so the push logic starts from flops only.
  logic       table_active;
  logic       table_done;
  logic [4:0] table_wait;
  logic [4:0] wait_next;
  logic       table_expired;
  logic       table_conflict;
  logic       table_granted;

  assign pending_distance = pending_flit - departed_flit;
  assign bypass_issue = bypass_ready & !table_active & (pending_distance < 2'd2);
  assign table_conflict = want_issue & (!tbl_route | bank_hit);
  assign tbl_go = table_active & (!tbl_route | !table_conflict | table_expired);
  assign wait_next = (!table_active || tbl_go) ? 5'd0 : table_wait + 5'd1;
  assign queue_issue = want_issue & !(tbl_go & table_conflict);
  assign pop = queue_issue | bypass_issue;
  assign pending_issue = bypass_issue | alone_issue;
  assign issue = queue_issue | pending_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_active <= 1'b0;
      table_done <= 1'b0;
      table_wait <= 5'd0;
      table_expired <= 1'b0;
      table_granted <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      table_active <= tbl_req & !table_done & !tbl_go;
      if (!tbl_req) begin
        table_done <= 1'b0;
      end else if (tbl_go) begin
        table_done <= 1'b1;
      end
      table_wait <= wait_next;
      table_expired <= wait_next == 5'd16;
      table_granted <= tbl_go;
      tbl_ack <= table_granted;
    end
  end

  // held-back field alone
  // In a gap inside a flit, a held-back field goes out alone in pipe A at the first idle
  // cycle rather than wait for its partner's beat, which would hold up the rewrite of its
  // own beat. The partner's pair then reads pipe B only. A parsed beat that gives no
  // bypass counts as idle only once a gap has been seen, so back-to-back flits issue
  // exactly as before.
  logic pending_gap;

  assign alone_issue = queue_empty & pending_valid & !pending_sent & !table_active & (pending_distance < 2'd2) & !bypass_ready & (!parsed_valid | pending_gap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_sent <= 1'b0;
      pending_gap <= 1'b0;
    end else begin
      if (alone_issue) begin
        pending_sent <= 1'b1;
      end else if (parsed_valid) begin
        pending_sent <= pending_sent & !last_beat & !keyed_more[0];
      end
      pending_gap <= pending_valid & (pending_gap | !parsed_valid) & !(parsed_valid & last_beat);
    end
  end

  // lookup keys
  // Pipe A is not read for a pair whose even field went out alone. For a queued pair
  // that is known a cycle ahead, so the late table grant meets no extra gate.
  assign key_a_valid = (want_pipe_a & !(tbl_go & table_conflict)) | (pending_issue & !pending_sent);
  assign key_a_source = candidate.pipe_a.source;
  assign key_a_accel = candidate.pipe_a.accel;
  assign key_a_type = candidate.pipe_a.type_bits;
  assign key_a_tag = candidate.pipe_a.tag;
  assign key_b_valid = issue & !candidate.lone;
  assign key_b_source = candidate.pipe_b.source;
  assign key_b_accel = candidate.pipe_b.accel;
  assign key_b_type = candidate.pipe_b.type_bits;
  assign key_b_tag = candidate.pipe_b.tag;

  assign issue_valid = issue;
  assign issue_context = candidate.flit[0];
  assign issue_pair = candidate.index;
  assign issue_lone = candidate.lone;

  // overflow event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop_overflow <= 4'd0;
    end else begin
      ev_drop_overflow <= parsed_valid ? 4'($countones(parsed_more & ~field_room)) : 4'd0;
    end
  end

  // queue bounds, a bypass always pops the first pair pushed in the same cycle, and
  // every issue reads at least one pipe
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count <= COUNT_BITS'(PAIR_DEPTH));
      assert (queue_empty == (queue_count == '0));
      assert (!bypass_issue || (parsed_valid && (pushed != 3'd0) && (write_pointer == read_pointer)));
      assert (!(parsed_valid && (parsed_beat == 3'd0)) || (!pending_valid && (field_base == 4'd0)));
      assert (!alone_issue || (!want_issue && !bypass_issue));
      assert (!pending_sent || pending_valid);
      assert (!issue || key_a_valid || key_b_valid);
      assert (key_a_valid == (issue & !candidate.b_only));
    end
  end

endmodule
