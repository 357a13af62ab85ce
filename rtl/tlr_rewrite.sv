// Result store and rewrite of the oldest hold buffer entry.
// Results come back from the lookup pipes in field order and are stored by flit and
// field number, for the two oldest flits in the buffer. An entry leaves the hold buffer
// once its flit has results up to the last field that any of its slots belongs to.
// Headers of kept fields get their new accelerator, tag and port, and the header and data
// slots of dropped fields are cleared, before the beat is registered on the rw interface.

module tlr_rewrite #(
  parameter logic [5:0] DEADLINE_AGE = 6'd10
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // oldest hold buffer entry
  input  logic          head_valid,
  input  logic [1023:0] head_data,
  input  logic [7:0]    head_kind,
  input  logic [2:0]    head_beat,
  input  logic          head_context,
  input  logic [15:0]   head_code,
  input  logic [31:0]   head_owner,
  input  logic [3:0]    head_need,
  input  logic [3:0]    head_keep,
  input  logic [9:0]    head_seq,
  input  logic [5:0]    head_stamp,
  input  logic          head_late,
  input  logic          head_rest_empty,
  input  logic [5:0]    cycle,
  output logic          head_pop,
  output logic          flit_departed,

  // issued pair
  input  logic          issue_valid,
  input  logic          issue_context,
  input  logic [2:0]    issue_pair,
  input  logic          issue_lone,

  // lookup results, two cycles after issue
  input  logic          result_a_keep,
  input  logic          result_a_drop_route,
  input  logic          result_a_drop_partition,
  input  logic          result_a_drop_mismatch,
  input  logic          result_a_drop_permission,
  input  logic [25:0]   result_a_header,
  input  logic          result_b_keep,
  input  logic          result_b_drop_route,
  input  logic          result_b_drop_partition,
  input  logic          result_b_drop_mismatch,
  input  logic          result_b_drop_permission,
  input  logic [25:0]   result_b_header,

  // rewritten beats
  output logic          rw_valid,
  input  logic          rw_ready,
  output logic [1023:0] rw_data,
  output logic [7:0]    rw_kind,
  output logic [3:0]    rw_keep,
  output logic [2:0]    rw_beat,
  output logic [9:0]    rw_seq,
  output logic [5:0]    rw_stamp,
  output logic          rw_late,
  output logic          rw_rest_empty,

  // counter events
  output logic [1:0]    ev_kept,
  output logic [1:0]    ev_drop_route,
  output logic [1:0]    ev_drop_part,
  output logic [1:0]    ev_drop_mismatch,
  output logic [1:0]    ev_drop_perm
);

  localparam int FIELDS = 14;
  localparam int GROUPS = 8;

  localparam logic [1:0] CLASS_PASS = 2'd0;
  localparam logic [1:0] CLASS_HEADER = 2'd1;
  localparam logic [1:0] CLASS_DATA = 2'd2;

  // issued pairs, waiting for their results
  logic       issued_valid;
  logic       issued_context;
  logic [2:0] issued_pair;
  logic       issued_lone;
  logic       returned_valid;
  logic       returned_context;
  logic [2:0] returned_pair;
  logic       returned_lone;
  logic       returned_a;
  logic       returned_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      issued_valid <= issue_valid;
      returned_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_context <= issue_context;
    issued_pair <= issue_pair;
    issued_lone <= issue_lone;
    returned_context <= issued_context;
    returned_pair <= issued_pair;
    returned_lone <= issued_lone;
  end

  // result store
  // Even fields come only from pipe A and odd fields only from pipe B, so each entry has
  // one source and a clock gate in place of a load mux.
  logic        stored_keep [2][FIELDS];
  logic [25:0] stored_header [2][FIELDS];
  logic [3:0]  resolved [2];
  logic [3:0]  field_b;

  assign field_b = {returned_pair, 1'b1};

  // Results return in field order, so an odd resolved count means that the even field
  // of this pair went out alone in a gap between beats. Pipe A was not read for the
  // pair, and only pipe B's half is stored and counted.
  assign returned_a = returned_valid & !resolved[returned_context][0];
  assign returned_b = returned_valid & !returned_lone;

  for (genvar store = 0; store < 2; store++) begin : g_store
    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      logic        enable;
      logic        store_clock;
      logic        source_keep;
      logic [25:0] source_header;
      logic        keep;
      logic [25:0] header;

      if (field % 2 == 0) begin : g_pipe_a
        assign enable = returned_a & (returned_context == 1'(store)) & (returned_pair == 3'(field / 2));
        assign source_keep = result_a_keep;
        assign source_header = result_a_header;
      end else begin : g_pipe_b
        assign enable = returned_b & (returned_context == 1'(store)) & (returned_pair == 3'(field / 2));
        assign source_keep = result_b_keep;
        assign source_header = result_b_header;
      end

      tlr_clock_gate u_gate (
        .clk    (clk),
        .enable (enable),
        .scan_en(scan_en),
        .gclk   (store_clock)
      );

      always_ff @(posedge store_clock) begin
        keep <= source_keep;
        header <= source_header;
      end

      assign stored_keep[store][field] = keep;
      assign stored_header[store][field] = header;
    end
  end

  // fields resolved per flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved[0] <= 4'd0;
      resolved[1] <= 4'd0;
    end else begin
      if (flit_departed) begin
        resolved[head_context] <= 4'd0;
      end
      if (returned_valid) begin
        resolved[returned_context] <= returned_lone ? field_b : field_b + 4'd1;
      end
    end
  end

  // oldest entry ready to leave
  logic output_free;
  logic head_ready;

  assign head_ready = head_valid & (resolved[head_context] >= head_need);
  assign output_free = !rw_valid | rw_ready;
  assign head_pop = head_ready & output_free;
  assign flit_departed = head_pop & (head_beat == 3'd4);

  // results of the head entry's flit
  logic        current_keep [FIELDS];
  logic [25:0] current_header [FIELDS];

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      current_keep[field] = stored_keep[head_context][field];
      current_header[field] = stored_header[head_context][field];
    end
  end

  // slot rewrite
  // Each slot picks its field's result through a one-hot decode of the owner number.
  // Owners 14 and 15 decode to nothing, which suits the slots that never look one up.
  logic [1023:0] rewritten;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [1:0]        code;
    logic [3:0]        owner;
    logic [FIELDS-1:0] owner_select;
    logic              owner_keep;
    logic [25:0]       owner_header;
    logic              retain;
    logic              replace;
    logic [127:0]      original;

    assign code = head_code[2*slot +: 2];
    assign owner = head_owner[4*slot +: 4];
    assign original = head_data[128*slot +: 128];

    always_comb begin
      owner_keep = 1'b0;
      owner_header = '0;
      for (int field = 0; field < FIELDS; field++) begin
        owner_select[field] = owner == 4'(field);
        owner_keep = owner_keep | (owner_select[field] & current_keep[field]);
        owner_header = owner_header | ({26{owner_select[field]}} & current_header[field]);
      end
    end

    assign retain = (code == CLASS_PASS) | (((code == CLASS_HEADER) | (code == CLASS_DATA)) & owner_keep);
    assign replace = (code == CLASS_HEADER) & owner_keep;
    assign rewritten[128*slot+40 +: 88] = {88{retain}} & original[127:40];
    assign rewritten[128*slot+14 +: 26] = replace ? owner_header : ({26{retain}} & original[39:14]);
    assign rewritten[128*slot +: 14] = {14{retain}} & original[13:0];
  end

  // rw register
  // The data has one gate per group of 32 bit columns, so that each gated clock
  // stays within its own part of the strip.
  logic rw_clock;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic data_clock;

    tlr_clock_gate u_data_gate (
      .clk    (clk),
      .enable (head_pop),
      .scan_en(scan_en),
      .gclk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      for (int sector = 0; sector < 4; sector++) begin
        rw_data[256*sector+32*group +: 32] <= rewritten[256*sector+32*group +: 32];
      end
    end
  end

  tlr_clock_gate u_rw_gate (
    .clk    (clk),
    .enable (head_pop),
    .scan_en(scan_en),
    .gclk   (rw_clock)
  );

  always_ff @(posedge rw_clock) begin
    rw_kind <= head_kind;
    rw_keep <= head_keep;
    rw_beat <= head_beat;
    rw_seq <= head_seq;
    rw_stamp <= head_stamp;
    rw_rest_empty <= head_rest_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= 1'b0;
    end else begin
      rw_valid <= head_pop | (rw_valid & !rw_ready);
    end
  end

  // deadline passed, kept while the beat waits
  always_ff @(posedge clk) begin
    if (head_pop) begin
      rw_late <= head_late;
    end else if (cycle - rw_stamp + 6'd1 >= DEADLINE_AGE) begin
      rw_late <= 1'b1;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_kept <= 2'd0;
      ev_drop_route <= 2'd0;
      ev_drop_part <= 2'd0;
      ev_drop_mismatch <= 2'd0;
      ev_drop_perm <= 2'd0;
    end else begin
      ev_kept <= 2'(returned_a & result_a_keep) + 2'(returned_b & result_b_keep);
      ev_drop_route <= 2'(returned_a & result_a_drop_route) + 2'(returned_b & result_b_drop_route);
      ev_drop_part <= 2'(returned_a & result_a_drop_partition) + 2'(returned_b & result_b_drop_partition);
      ev_drop_mismatch <= 2'(returned_a & result_a_drop_mismatch) + 2'(returned_b & result_b_drop_mismatch);
      ev_drop_perm <= 2'(returned_a & result_a_drop_permission) + 2'(returned_b & result_b_drop_permission);
    end
  end

  // A flit's store is cleared as it leaves, and the next flit on that store issues only
  // after that. Pairs return in order within a flit, and the pair after a lone even field
  // is never lone itself.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flit_departed && returned_valid && (returned_context == head_context)));
      assert (!returned_valid || (resolved[returned_context][3:1] == returned_pair));
      assert (!(returned_valid && resolved[returned_context][0] && returned_lone));
    end
  end

endmodule
