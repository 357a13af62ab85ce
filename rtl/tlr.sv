// Damietta-TLR: transaction-layer rewrite engine of one x4 UALink switch port.
// Flits enter as five 1,024-bit beats, their fields are looked up in two
// lockstep pipes, rewritten, squeezed and sent on with a new CRC.
module tlr #(
  parameter int WINDOW_SECTORS = 6,
  parameter int HOLD_BEATS = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // ingress
  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic          rx_sof,
  input  logic [1023:0] rx_data,
  input  logic [7:0]    rx_sector_kind,
  input  logic [9:0]    rx_flit_seq,

  // egress
  output logic          tx_valid,
  output logic          tx_sof,
  output logic [1023:0] tx_data,
  output logic [7:0]    tx_sector_kind,
  output logic [9:0]    tx_flit_seq,
  input  logic          tx_credit,

  // AHB-Lite
  input  logic          ahb_sel,
  input  logic [15:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [2:0]    ahb_burst,
  input  logic [3:0]    ahb_prot,
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_readyout,
  output logic          ahb_resp,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int ENTRY_BITS = $clog2(HOLD_BEATS);

  // age of the six-bit cycle count at beat 0's deadline
  localparam logic [5:0] DEADLINE_AGE = 6'd10;

  // Scan chains are stitched after placement, and every beat is served as
  // a single transfer, so these inputs have no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{ahb_burst, ahb_prot[3:2], ahb_prot[0], test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // core control and table port
  logic        traffic_enable;
  logic        counter_clear;
  logic        count_snapshot;
  logic [3:0]  count_select;
  logic [31:0] count_value;
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_route;
  logic [9:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        tbl_go;

  // counter events
  logic        ev_flit_in;
  logic        ev_flit_out;
  logic [1:0]  ev_kept;
  logic [1:0]  ev_drop_route;
  logic [1:0]  ev_drop_part;
  logic [1:0]  ev_drop_mismatch;
  logic [1:0]  ev_drop_perm;
  logic [3:0]  ev_drop_overflow;
  logic        ev_framing;

  // ingress register and hold buffer
  logic                  in_valid;
  logic [1023:0]         in_data;
  logic [7:0]            in_kind;
  logic [2:0]            in_beat;
  logic [1:0]            in_flit;
  logic [ENTRY_BITS-1:0] in_entry;
  logic                  class_valid;
  logic [ENTRY_BITS-1:0] class_entry;
  logic [15:0]           class_code;
  logic [31:0]           class_owner;
  logic [3:0]            class_need;
  logic [3:0]            class_keep;
  logic                  head_valid;
  logic [1023:0]         head_data;
  logic [7:0]            head_kind;
  logic [2:0]            head_beat;
  logic                  head_context;
  logic [15:0]           head_code;
  logic [31:0]           head_owner;
  logic [3:0]            head_need;
  logic [3:0]            head_keep;
  logic [9:0]            head_seq;
  logic [5:0]            head_stamp;
  logic                  head_late;
  logic                  head_rest_empty;
  logic                  head_pop;
  logic [5:0]            cycle;

  tlr_ingress #(
    .HOLD_BEATS(HOLD_BEATS),
    .DEADLINE_AGE(DEADLINE_AGE)
  ) u_ingress (
    .clk,
    .rst_n,
    .scan_en,
    .traffic_enable,
    .rx_valid,
    .rx_ready,
    .rx_sof,
    .rx_data,
    .rx_sector_kind,
    .rx_flit_seq,
    .in_valid,
    .in_data,
    .in_kind,
    .in_beat,
    .in_flit,
    .in_entry,
    .class_valid,
    .class_entry,
    .class_code,
    .class_owner,
    .class_need,
    .class_keep,
    .head_valid,
    .head_data,
    .head_kind,
    .head_beat,
    .head_context,
    .head_code,
    .head_owner,
    .head_need,
    .head_keep,
    .head_seq,
    .head_stamp,
    .head_late,
    .head_rest_empty,
    .head_pop,
    .cycle,
    .ev_flit_in,
    .ev_framing
  );

  // parser and pair issue
  logic        flit_departed;
  logic        key_a_valid;
  logic [5:0]  key_a_source;
  logic [9:0]  key_a_accel;
  logic [2:0]  key_a_type;
  logic [10:0] key_a_tag;
  logic        key_b_valid;
  logic [5:0]  key_b_source;
  logic [9:0]  key_b_accel;
  logic [2:0]  key_b_type;
  logic [10:0] key_b_tag;
  logic        issue_valid;
  logic        issue_context;
  logic [2:0]  issue_pair;
  logic        issue_lone;

  tlr_parser #(
    .HOLD_BEATS(HOLD_BEATS)
  ) u_parser (
    .clk,
    .rst_n,
    .scan_en,
    .in_data,
    .in_valid,
    .in_kind,
    .in_beat,
    .in_flit,
    .in_entry,
    .class_valid,
    .class_entry,
    .class_code,
    .class_owner,
    .class_need,
    .class_keep,
    .flit_departed,
    .tbl_req,
    .tbl_route,
    .tbl_bank(tbl_index[9:8]),
    .tbl_go,
    .tbl_ack,
    .key_a_valid,
    .key_a_source,
    .key_a_accel,
    .key_a_type,
    .key_a_tag,
    .key_b_valid,
    .key_b_source,
    .key_b_accel,
    .key_b_type,
    .key_b_tag,
    .issue_valid,
    .issue_context,
    .issue_pair,
    .issue_lone,
    .ev_drop_overflow
  );

  // lookup pipes
  logic        result_a_keep;
  logic        result_a_drop_route;
  logic        result_a_drop_partition;
  logic        result_a_drop_mismatch;
  logic        result_a_drop_permission;
  logic [25:0] result_a_header;
  logic        result_b_keep;
  logic        result_b_drop_route;
  logic        result_b_drop_partition;
  logic        result_b_drop_mismatch;
  logic        result_b_drop_permission;
  logic [25:0] result_b_header;

  // Pipe B's copy is written with pipe A's, but reads are served from A.
  tlr_lookup u_lookup_a (
    .clk,
    .rst_n,
    .key_valid(key_a_valid),
    .key_source(key_a_source),
    .key_accel(key_a_accel),
    .key_type(key_a_type),
    .key_tag(key_a_tag),
    .tbl_go,
    .tbl_route,
    .tbl_write,
    .tbl_index,
    .tbl_wdata,
    .tbl_rdata,
    .result_keep(result_a_keep),
    .result_drop_route(result_a_drop_route),
    .result_drop_partition(result_a_drop_partition),
    .result_drop_mismatch(result_a_drop_mismatch),
    .result_drop_permission(result_a_drop_permission),
    .result_header(result_a_header)
  );

  tlr_lookup #(
    .READS(1'b0)
  ) u_lookup_b (
    .clk,
    .rst_n,
    .key_valid(key_b_valid),
    .key_source(key_b_source),
    .key_accel(key_b_accel),
    .key_type(key_b_type),
    .key_tag(key_b_tag),
    .tbl_go,
    .tbl_route,
    .tbl_write,
    .tbl_index,
    .tbl_wdata,
    /* verilator lint_off PINCONNECTEMPTY */
    .tbl_rdata(),
    /* verilator lint_on PINCONNECTEMPTY */
    .result_keep(result_b_keep),
    .result_drop_route(result_b_drop_route),
    .result_drop_partition(result_b_drop_partition),
    .result_drop_mismatch(result_b_drop_mismatch),
    .result_drop_permission(result_b_drop_permission),
    .result_header(result_b_header)
  );

  // rewrite
  logic          rw_valid;
  logic          rw_ready;
  logic [1023:0] rw_data;
  logic [7:0]    rw_kind;
  logic [3:0]    rw_keep;
  logic [2:0]    rw_beat;
  logic [9:0]    rw_seq;
  logic [5:0]    rw_stamp;
  logic          rw_late;
  logic          rw_rest_empty;

  tlr_rewrite #(
    .DEADLINE_AGE(DEADLINE_AGE)
  ) u_rewrite (
    .clk,
    .rst_n,
    .scan_en,
    .head_valid,
    .head_data,
    .head_kind,
    .head_beat,
    .head_context,
    .head_code,
    .head_owner,
    .head_need,
    .head_keep,
    .head_seq,
    .head_stamp,
    .head_late,
    .head_rest_empty,
    .cycle,
    .head_pop,
    .flit_departed,
    .issue_valid,
    .issue_context,
    .issue_pair,
    .issue_lone,
    .result_a_keep,
    .result_a_drop_route,
    .result_a_drop_partition,
    .result_a_drop_mismatch,
    .result_a_drop_permission,
    .result_a_header,
    .result_b_keep,
    .result_b_drop_route,
    .result_b_drop_partition,
    .result_b_drop_mismatch,
    .result_b_drop_permission,
    .result_b_header,
    .rw_valid,
    .rw_ready,
    .rw_data,
    .rw_kind,
    .rw_keep,
    .rw_beat,
    .rw_seq,
    .rw_stamp,
    .rw_late,
    .rw_rest_empty,
    .ev_kept,
    .ev_drop_route,
    .ev_drop_part,
    .ev_drop_mismatch,
    .ev_drop_perm
  );

  // staging window
  logic                             accept;
  logic [WINDOW_SECTORS-1:0][255:0] entry_data;
  logic [WINDOW_SECTORS-1:0][1:0]   entry_kind;
  logic                             ready_next;

  tlr_window #(
    .WINDOW_SECTORS(WINDOW_SECTORS)
  ) u_window (
    .clk,
    .rst_n,
    .scan_en,
    .rw_valid,
    .rw_ready,
    .rw_data,
    .rw_kind,
    .rw_keep,
    .rw_beat,
    .accept,
    .entry_data,
    .entry_kind,
    .ready_next
  );

  // crossbar
  logic          tx_can;
  logic          tx_can_if_held;
  logic          tx_can_if_sent;
  logic          beat_send;
  logic          beat_first;
  logic          beat_last;
  logic [9:0]    beat_seq;
  logic [1023:0] beat_data;
  logic [7:0]    beat_kind;

  // beat on the rw interface next cycle: the one held, else the oldest entry
  logic [3:0] upcoming_keep;
  logic [2:0] upcoming_beat;

  assign upcoming_keep = (rw_valid && !rw_ready) ? rw_keep : head_keep;
  assign upcoming_beat = (rw_valid && !rw_ready) ? rw_beat : head_beat;

  tlr_xbar #(
    .WINDOW_SECTORS(WINDOW_SECTORS),
    .DEADLINE_AGE(DEADLINE_AGE)
  ) u_xbar (
    .clk,
    .rst_n,
    .accept,
    .rw_data,
    .rw_kind,
    .rw_keep,
    .rw_beat,
    .rw_seq,
    .rw_stamp,
    .rw_late,
    .rw_rest_empty,
    .cycle,
    .upcoming_keep,
    .upcoming_beat,
    .entry_data,
    .entry_kind,
    .ready_next,
    .tx_can,
    .tx_can_if_held,
    .tx_can_if_sent,
    .beat_send,
    .beat_first,
    .beat_last,
    .beat_seq,
    .beat_data,
    .beat_kind
  );

  // egress and CRC
  logic [31:0] crc;
  logic        fold_enable;
  logic        fold_first;

  tlr_egress u_egress (
    .clk,
    .rst_n,
    .scan_en,
    .beat_send,
    .beat_first,
    .beat_last,
    .beat_seq,
    .beat_data,
    .beat_kind,
    .tx_can,
    .tx_can_if_held,
    .tx_can_if_sent,
    .crc,
    .fold_enable,
    .fold_first,
    .tx_valid,
    .tx_sof,
    .tx_data,
    .tx_sector_kind,
    .tx_flit_seq,
    .tx_credit,
    .ev_flit_out
  );

  tlr_crc u_crc (
    .clk,
    .beat(tx_data),
    .fold_enable,
    .fold_first,
    .crc
  );

  // registers and counters
  tlr_ahb u_ahb (
    .hclk,
    .hresetn,
    .ahb_sel,
    .ahb_addr,
    .ahb_trans,
    .ahb_write,
    .ahb_size,
    .ahb_privileged(ahb_prot[1]),
    .ahb_wdata,
    .ahb_ready,
    .ahb_rdata,
    .ahb_readyout,
    .ahb_resp,
    .clk,
    .rst_n,
    .traffic_enable,
    .counter_clear,
    .count_snapshot,
    .count_select,
    .count_value,
    .tbl_req,
    .tbl_write,
    .tbl_route,
    .tbl_index,
    .tbl_wdata,
    .tbl_ack,
    .tbl_rdata
  );

  tlr_counters u_counters (
    .clk,
    .rst_n,
    .ev_flit_in,
    .ev_flit_out,
    .ev_kept,
    .ev_drop_route,
    .ev_drop_part,
    .ev_drop_mismatch,
    .ev_drop_perm,
    .ev_drop_overflow,
    .ev_framing,
    .clear(counter_clear),
    .snapshot(count_snapshot),
    .select(count_select),
    .count_value
  );

endmodule
