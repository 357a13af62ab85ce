// Ingress register, beat numbering and hold buffer.
// A beat is taken into the ingress register, numbered by our own count of five beats per
// flit, and written into the hold buffer in the next cycle. The parser adds the entry's
// slot classes a cycle later, and the entry waits until the rewrite has every lookup
// result it needs. rx_ready is registered and is raised only with room for two more beats.

module tlr_ingress #(
  parameter int HOLD_BEATS = 12,
  parameter logic [5:0] DEADLINE_AGE = 6'd10,
  localparam int ENTRY_BITS = $clog2(HOLD_BEATS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  traffic_enable,

  // link layer
  input  logic                  rx_valid,
  output logic                  rx_ready,
  input  logic                  rx_sof,
  input  logic [1023:0]         rx_data,
  input  logic [7:0]            rx_sector_kind,
  input  logic [9:0]            rx_flit_seq,

  // ingress register, to the parser
  output logic                  in_valid,
  output logic [1023:0]         in_data,
  output logic [7:0]            in_kind,
  output logic [2:0]            in_beat,
  output logic [1:0]            in_flit,
  output logic [ENTRY_BITS-1:0] in_entry,

  // slot classes from the parser
  input  logic                  class_valid,
  input  logic [ENTRY_BITS-1:0] class_entry,
  input  logic [15:0]           class_code,
  input  logic [31:0]           class_owner,
  input  logic [3:0]            class_need,
  input  logic [3:0]            class_keep,

  // oldest entry, to the rewrite
  output logic                  head_valid,
  output logic [1023:0]         head_data,
  output logic [7:0]            head_kind,
  output logic [2:0]            head_beat,
  output logic                  head_context,
  output logic [15:0]           head_code,
  output logic [31:0]           head_owner,
  output logic [3:0]            head_need,
  output logic [3:0]            head_keep,
  output logic [9:0]            head_seq,
  output logic [5:0]            head_stamp,
  output logic                  head_late,
  output logic                  head_rest_empty,
  input  logic                  head_pop,

  output logic [5:0]            cycle,
  output logic                  ev_flit_in,
  output logic                  ev_framing
);

  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam int GROUPS = 8;
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(HOLD_BEATS - 1);
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(HOLD_BEATS - 2);

  logic [5:0]            cycle_next;
  logic                  in_sof;
  logic [9:0]            in_seq;
  logic [5:0]            in_stamp;
  logic [2:0]            last_beat;
  logic [1:0]            last_flit;
  logic [2:0]            known_beat;
  logic [1:0]            known_flit;
  logic [2:0]            next_beat;
  logic [1:0]            next_flit;
  logic                  room;
  logic                  may_start;
  logic [1:0]            head_flit;
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [HOLD_BEATS-1:0] read_select;
  logic [HOLD_BEATS-1:0] group_select [GROUPS];
  logic [COUNT_BITS-1:0] written;
  logic [COUNT_BITS-1:0] classified;
  logic [9:0]            flit_seq [4];
  logic [5:0]            flit_stamp [4];
  logic [3:0]            flit_late;

  logic [1023:0]         entry_data [HOLD_BEATS];
  logic [7:0]            entry_kind [HOLD_BEATS];
  logic [2:0]            entry_beat [HOLD_BEATS];
  logic [1:0]            entry_flit [HOLD_BEATS];
  logic [15:0]           entry_code [HOLD_BEATS];
  logic [31:0]           entry_owner [HOLD_BEATS];
  logic [3:0]            entry_need [HOLD_BEATS];
  logic [3:0]            entry_keep [HOLD_BEATS];

  // free-running cycle count
  assign cycle_next = cycle + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 6'd0;
    end else begin
      cycle <= cycle_next;
    end
  end

  // beat and flit numbering
  assign known_beat = in_valid ? in_beat : last_beat;
  assign known_flit = in_valid ? in_flit : last_flit;
  assign next_beat = (known_beat == 3'd4) ? 3'd0 : known_beat + 3'd1;
  assign next_flit = (known_beat == 3'd4) ? known_flit + 2'd1 : known_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat <= 3'd4;
      last_flit <= 2'd3;
    end else begin
      last_beat <= known_beat;
      last_flit <= known_flit;
    end
  end

  // ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid & rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    in_kind <= rx_sector_kind;
    in_sof <= rx_sof;
    in_seq <= rx_flit_seq;
    in_stamp <= cycle_next;
    in_beat <= next_beat;
    in_flit <= next_flit;
  end

  // ready for two more beats
  // Nothing is known yet of the beats at the next two edges, so we count both as taken
  // and ignore the entry that the rewrite may free in this cycle. Without traffic
  // enabled, rx_ready stays up only while the next beat can still belong to a flit
  // whose beat 0 has been taken.
  assign room = (written + COUNT_BITS'(in_valid)) <= READY_LIMIT;
  assign may_start = traffic_enable | ((known_beat != 3'd4) & !(rx_ready & (known_beat == 3'd3)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= room & may_start;
    end
  end

  // flit records
  always_ff @(posedge clk) begin
    if (in_valid && in_beat == 3'd0) begin
      flit_seq[in_flit] <= in_seq;
      flit_stamp[in_flit] <= in_stamp;
    end
  end

  // Beat 0's deadline is an age from the six-bit stamp, which wraps. We note once and
  // for good that the deadline has passed, so a flit held longer than the count's span
  // still has its first beat sent padded. Like the stamp, the bit is written at beat 0
  // and needs no reset.
  always_ff @(posedge clk) begin
    for (int flit = 0; flit < 4; flit++) begin
      if (in_valid && in_beat == 3'd0 && in_flit == 2'(flit)) begin
        flit_late[flit] <= 1'b0;
      end else if (cycle - flit_stamp[flit] + 6'd1 >= DEADLINE_AGE) begin
        flit_late[flit] <= 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_flit_in <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      ev_flit_in <= in_valid & (in_beat == 3'd0);
      ev_framing <= in_valid & (in_sof != (in_beat == 3'd0));
    end
  end

  // hold buffer entries
  // Data and slot classes are written in consecutive cycles, so each entry has clock
  // gates for each. The data has one gate per group of 32 bit columns, all on the same
  // enable, so that each gated clock stays within its own part of the strip.
  for (genvar entry = 0; entry < HOLD_BEATS; entry++) begin : g_entry
    logic          data_enable;
    logic          beat_clock;
    logic          class_enable;
    logic          class_clock;
    logic [1023:0] data;
    logic [7:0]    kind;
    logic [2:0]    beat;
    logic [1:0]    flit;
    logic [15:0]   code;
    logic [31:0]   owner;
    logic [3:0]    need;
    logic [3:0]    keep;

    assign data_enable = in_valid & (write_pointer == ENTRY_BITS'(entry));
    assign class_enable = class_valid & (class_entry == ENTRY_BITS'(entry));

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic data_clock;

      tlr_clock_gate u_data_gate (
        .clk    (clk),
        .enable (data_enable),
        .scan_en(scan_en),
        .gclk   (data_clock)
      );

      always_ff @(posedge data_clock) begin
        for (int sector = 0; sector < 4; sector++) begin
          data[256*sector+32*group +: 32] <= in_data[256*sector+32*group +: 32];
        end
      end
    end

    tlr_clock_gate u_beat_gate (
      .clk    (clk),
      .enable (data_enable),
      .scan_en(scan_en),
      .gclk   (beat_clock)
    );

    tlr_clock_gate u_class_gate (
      .clk    (clk),
      .enable (class_enable),
      .scan_en(scan_en),
      .gclk   (class_clock)
    );

    always_ff @(posedge beat_clock) begin
      kind <= in_kind;
      beat <= in_beat;
      flit <= in_flit;
    end

    always_ff @(posedge class_clock) begin
      code <= class_code;
      owner <= class_owner;
      need <= class_need;
      keep <= class_keep;
    end

    assign entry_data[entry] = data;
    assign entry_kind[entry] = kind;
    assign entry_beat[entry] = beat;
    assign entry_flit[entry] = flit;
    assign entry_code[entry] = code;
    assign entry_owner[entry] = owner;
    assign entry_need[entry] = need;
    assign entry_keep[entry] = keep;
  end

  // pointers and counts
  assign in_entry = write_pointer;

  // The read side uses a one-hot pointer, so the head is read through an AND-OR tree
  // rather than a binary mux on every bit. The pointer is kept in one more copy per group
  // of 32 bit columns (bits 32g to 32g+31 of every sector, which lie side by side in the
  // bit-sliced datapath), so that no select line has to cross the whole strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= HOLD_BEATS'(1);
      for (int group = 0; group < GROUPS; group++) begin
        group_select[group] <= HOLD_BEATS'(1);
      end
      written <= '0;
      classified <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_select <= {read_select[HOLD_BEATS-2:0], read_select[HOLD_BEATS-1]};
        for (int group = 0; group < GROUPS; group++) begin
          group_select[group] <= {group_select[group][HOLD_BEATS-2:0], group_select[group][HOLD_BEATS-1]};
        end
      end
      written <= written + COUNT_BITS'(in_valid) - COUNT_BITS'(head_pop);
      classified <= classified + COUNT_BITS'(class_valid) - COUNT_BITS'(head_pop);
    end
  end

  // oldest entry
  // The slot classes, owners and numbers of the oldest entry are held in a register,
  // loaded from the entry after it when the rewrite takes the oldest one, so that the
  // rewrite's decisions start from flops and only the beat data comes through the read
  // mux. An entry classified in this cycle is seen a cycle later, which no flit notices
  // because its results come later still.
  logic [HOLD_BEATS-1:0] next_select;
  logic [15:0]           code_at_head;
  logic [15:0]           code_at_next;
  logic [31:0]           owner_at_head;
  logic [31:0]           owner_at_next;
  logic [3:0]            need_at_head;
  logic [3:0]            need_at_next;
  logic [2:0]            beat_at_head;
  logic [2:0]            beat_at_next;
  logic [1:0]            flit_at_head;
  logic [1:0]            flit_at_next;
  logic [3:0]            keep_at_next;

  assign next_select = {read_select[HOLD_BEATS-2:0], read_select[HOLD_BEATS-1]};

  always_comb begin
    head_data = '0;
    head_kind = '0;
    head_keep = '0;
    code_at_head = '0;
    code_at_next = '0;
    owner_at_head = '0;
    owner_at_next = '0;
    need_at_head = '0;
    need_at_next = '0;
    beat_at_head = '0;
    beat_at_next = '0;
    flit_at_head = '0;
    flit_at_next = '0;
    keep_at_next = '0;
    for (int entry = 0; entry < HOLD_BEATS; entry++) begin
      for (int sector = 0; sector < 4; sector++) begin
        for (int group = 0; group < GROUPS; group++) begin
          head_data[256*sector+32*group +: 32] = head_data[256*sector+32*group +: 32] | ({32{group_select[group][entry]}} & entry_data[entry][256*sector+32*group +: 32]);
        end
      end
      head_kind = head_kind | ({8{read_select[entry]}} & entry_kind[entry]);
      head_keep = head_keep | ({4{read_select[entry]}} & entry_keep[entry]);
      code_at_head = code_at_head | ({16{read_select[entry]}} & entry_code[entry]);
      code_at_next = code_at_next | ({16{next_select[entry]}} & entry_code[entry]);
      owner_at_head = owner_at_head | ({32{read_select[entry]}} & entry_owner[entry]);
      owner_at_next = owner_at_next | ({32{next_select[entry]}} & entry_owner[entry]);
      need_at_head = need_at_head | ({4{read_select[entry]}} & entry_need[entry]);
      need_at_next = need_at_next | ({4{next_select[entry]}} & entry_need[entry]);
      beat_at_head = beat_at_head | ({3{read_select[entry]}} & entry_beat[entry]);
      beat_at_next = beat_at_next | ({3{next_select[entry]}} & entry_beat[entry]);
      flit_at_head = flit_at_head | ({2{read_select[entry]}} & entry_flit[entry]);
      flit_at_next = flit_at_next | ({2{next_select[entry]}} & entry_flit[entry]);
      keep_at_next = keep_at_next | ({4{next_select[entry]}} & entry_keep[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_pop) begin
      head_valid <= classified >= COUNT_BITS'(2);
    end else begin
      head_valid <= classified != '0;
    end
  end

  always_ff @(posedge clk) begin
    head_code <= head_pop ? code_at_next : code_at_head;
    head_owner <= head_pop ? owner_at_next : owner_at_head;
    head_need <= head_pop ? need_at_next : need_at_head;
    head_beat <= head_pop ? beat_at_next : beat_at_head;
    head_flit <= head_pop ? flit_at_next : flit_at_head;
  end

  assign head_context = head_flit[0];
  assign head_seq = flit_seq[head_flit];
  assign head_stamp = flit_stamp[head_flit];
  assign head_late = flit_late[head_flit];

  // head is beat 3, and its flit's beat 4 is classified and holds no occupied sector
  assign head_rest_empty = (head_beat == 3'd3) && (classified >= COUNT_BITS'(2)) && (keep_at_next == 4'd0);

  // buffer bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (written <= COUNT_BITS'(HOLD_BEATS));
      assert (!head_pop || head_valid);
    end
  end

endmodule
