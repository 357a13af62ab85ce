// Lookup pipe: one copy of the route and partition tables, and the keep decision.
// A key issued in one cycle is captured by its route bank and the partition table at the
// end of it, and in the next cycle the read data and the four-way bank select go into the
// result register. The keep decision and the rebased tag are formed from that register
// for the rewrite to store, and table accesses use the macros in cycles granted to them.

module tlr_lookup #(
  parameter bit READS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  // key from the issue logic
  input  logic        key_valid,
  input  logic [5:0]  key_source,
  input  logic [9:0]  key_accel,
  input  logic [2:0]  key_type,
  input  logic [10:0] key_tag,

  // table access
  input  logic        tbl_go,
  input  logic        tbl_route,
  input  logic        tbl_write,
  input  logic [9:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,

  // result, from the result register
  output logic        result_keep,
  output logic        result_drop_route,
  output logic        result_drop_partition,
  output logic        result_drop_mismatch,
  output logic        result_drop_permission,
  output logic [25:0] result_header
);

  logic [31:0] route_rdata [4];
  logic [27:0] part_rdata;
  logic        part_access;

  // route banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_access;

    assign bank_access = tbl_go & tbl_route & (tbl_index[9:8] == 2'(bank));

    tlr_route_ram u_route (
      .clk  (clk),
      .ce   (bank_access | (key_valid & (key_accel[9:8] == 2'(bank)))),
      .we   (bank_access & tbl_write),
      .addr (bank_access ? tbl_index[7:0] : key_accel[7:0]),
      .wdata(tbl_wdata),
      .rdata(route_rdata[bank])
    );
  end

  // partition table
  assign part_access = tbl_go & !tbl_route;

  tlr_part_ram u_part (
    .clk  (clk),
    .ce   (part_access | key_valid),
    .we   (part_access & tbl_write),
    .addr (part_access ? tbl_index[5:0] : key_source),
    .wdata(tbl_wdata[27:0]),
    .rdata(part_rdata)
  );

  // key fields that travel with the read
  logic [1:0]  issued_bank;
  logic [2:0]  issued_type;
  logic [10:0] issued_tag;

  always_ff @(posedge clk) begin
    issued_bank <= key_accel[9:8];
    issued_type <= key_type;
    issued_tag <= key_tag;
  end

  // result register
  logic [21:0] route_used [4];
  logic [21:0] route_word;
  logic        route_valid;
  logic [5:0]  route_partition;
  logic [4:0]  route_port;
  logic [9:0]  route_physical;
  logic        part_valid;
  logic [5:0]  part_partition;
  logic [10:0] part_base;
  logic [7:0]  part_permit;
  logic [2:0]  result_type;
  logic [10:0] result_tag;

  for (genvar bank = 0; bank < 4; bank++) begin : g_used
    assign route_used[bank] = {route_rdata[bank][31], route_rdata[bank][20:0]};
  end

  assign route_word = route_used[issued_bank];

  always_ff @(posedge clk) begin
    route_valid <= route_word[21];
    route_partition <= route_word[20:15];
    route_port <= route_word[14:10];
    route_physical <= route_word[9:0];
    part_valid <= part_rdata[27];
    part_partition <= part_rdata[26:21];
    part_base <= part_rdata[20:10];
    part_permit <= part_rdata[7:0];
    result_type <= issued_type;
    result_tag <= issued_tag;
  end

  // keep decision, first failing reason
  logic partitions_match;
  logic permitted;

  assign partitions_match = route_partition == part_partition;
  assign permitted = part_permit[result_type];
  assign result_keep = route_valid & part_valid & partitions_match & permitted;
  assign result_drop_route = !route_valid;
  assign result_drop_partition = route_valid & !part_valid;
  assign result_drop_mismatch = route_valid & part_valid & !partitions_match;
  assign result_drop_permission = route_valid & part_valid & partitions_match & !permitted;

  // rewritten header bits [39:14]: port, tag, accelerator
  assign result_header = {route_port, result_tag + part_base, route_physical};

  // table read data
  // A route access reads only its own bank, so the word comes from that bank even when a
  // lookup reads another bank in the same cycle. Reads are answered by one pipe only, and
  // the other builds no read register.
  if (READS) begin : g_read
    logic read_pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= tbl_go & !tbl_write;
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        tbl_rdata <= tbl_route ? route_rdata[tbl_index[9:8]] : {4'd0, part_rdata};
      end
    end
  end else begin : g_no_read
    assign tbl_rdata = '0;
  end

endmodule
