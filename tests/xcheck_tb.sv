`timescale 1ns/1ps
// Four-state run: control outputs stay known from reset on, with unknown data on idle inputs
module tlr_xcheck_tb;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic rx_valid;
  logic rx_ready;
  logic rx_sof;
  logic [1023:0] rx_data;
  logic [7:0] rx_sector_kind;
  logic [9:0] rx_flit_seq;
  logic tx_valid;
  logic tx_sof;
  logic [1023:0] tx_data;
  logic [7:0] tx_sector_kind;
  logic [9:0] tx_flit_seq;
  logic tx_credit;
  logic ahb_sel;
  logic [15:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tlr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_sof(rx_sof),
    .rx_data(rx_data),
    .rx_sector_kind(rx_sector_kind),
    .rx_flit_seq(rx_flit_seq),
    .tx_valid(tx_valid),
    .tx_sof(tx_sof),
    .tx_data(tx_data),
    .tx_sector_kind(tx_sector_kind),
    .tx_flit_seq(tx_flit_seq),
    .tx_credit(tx_credit),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #0.457 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // Checks, from the second reset edge of each domain
  int unknowns;
  int core_edges;
  int fabric_edges;
  int flits_out;
  int beats_out;

  always @(posedge clk) begin
    core_edges++;
    if (tx_valid === 1'b1)
      beats_out++;
    if (tx_valid === 1'b1 && tx_sof === 1'b1)
      flits_out++;
  end

  always @(negedge clk) begin
    if (core_edges >= 2) begin
      if ($isunknown(rx_ready))
        report_unknown("rx_ready");
      if ($isunknown(tx_valid))
        report_unknown("tx_valid");
      if (tx_valid === 1'b1 && $isunknown(tx_sof))
        report_unknown("tx_sof");
      if (tx_valid === 1'b1 && $isunknown(tx_sector_kind))
        report_unknown("tx_sector_kind");
    end
  end

  always @(posedge hclk)
    fabric_edges++;

  always @(negedge hclk) begin
    if (fabric_edges >= 2) begin
      if ($isunknown(ahb_readyout))
        report_unknown("ahb_readyout");
      if ($isunknown(ahb_resp))
        report_unknown("ahb_resp");
    end
  end

  function automatic void report_unknown(string name);
    unknowns++;
    if (unknowns <= 10)
      $display("XCHECK FAIL %0.3f ns: %s is unknown", $realtime, name);
  endfunction

  // AHB-Lite, one transfer at a time; address and data are unknown outside their phases
  task automatic ahb_idle();
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_addr <= 'x;
    ahb_write <= 1'bx;
    ahb_size <= 'x;
    ahb_burst <= 'x;
    ahb_prot <= 'x;
  endtask

  task automatic ahb_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output logic [31:0] rdata);
    @(posedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= addr;
    ahb_write <= write;
    ahb_size <= 3'd2;
    ahb_burst <= 3'd0;
    ahb_prot <= 4'b0011;
    @(posedge hclk);
    ahb_idle();
    ahb_wdata <= write ? wdata : 32'bx;
    do
      @(posedge hclk);
    while (ahb_readyout !== 1'b1);
    rdata = ahb_rdata;
    if (ahb_resp !== 1'b0)
      $display("XCHECK FAIL %0.3f ns: access to %04h not answered OKAY", $realtime, addr);
    ahb_wdata <= 'x;
  endtask

  // A flit of two fields in sector 0, a control sector and idle sectors with unknown data
  task automatic send_flit(input int number);
    logic [1023:0] beat;
    logic [7:0] kind;
    for (int b = 0; b < 5; b++) begin
      beat = 'x;
      kind = 8'h00;
      if (b == 0) begin
        beat[255:0] = '0;
        beat[3:0] = 4'd1;
        beat[13:8] = 6'd5;
        beat[23:14] = 10'd17;
        beat[127:24] = {13{8'(number)}};
        beat[131:128] = 4'd9;
        beat[141:136] = 6'd5;
        beat[151:142] = 10'd600;
        kind[1:0] = 2'd1;
        beat[511:256] = {8{32'h0F1E_2D3C}};
        kind[3:2] = 2'd2;
      end
      if (b == 4) begin
        beat[1023:768] = {8{32'h5A5A_A5A5}};
        kind[7:6] = 2'd2;
      end
      @(posedge clk);
      rx_valid <= 1'b1;
      rx_data <= beat;
      rx_sector_kind <= kind;
      rx_sof <= b == 0;
      rx_flit_seq <= 10'(number);
      do
        @(posedge clk);
      while (rx_ready !== 1'b1);
      rx_valid <= 1'b0;
      rx_data <= 'x;
      rx_sector_kind <= 'x;
      rx_sof <= 1'bx;
      rx_flit_seq <= 'x;
    end
  endtask

  // Credits: the buffer after reset, then one back for each beat
  int credits_owed;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      credits_owed <= 8;
      tx_credit <= 1'b0;
    end else begin
      if (credits_owed > 0 || tx_valid === 1'b1) begin
        tx_credit <= 1'b1;
        credits_owed <= credits_owed - 1 + (tx_valid === 1'b1 ? 1 : 0);
      end else
        tx_credit <= 1'b0;
    end
  end

  initial begin
    logic [31:0] value;
    unknowns = 0;
    core_edges = 0;
    fabric_edges = 0;
    flits_out = 0;
    beats_out = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_valid = 1'b0;
    rx_data = 'x;
    rx_sector_kind = 'x;
    rx_sof = 1'bx;
    rx_flit_seq = 'x;
    ahb_ready = 1'b1;
    ahb_wdata = 'x;
    ahb_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    // reset, released on each domain's own edge
    repeat (40)
      @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (20)
      @(posedge hclk);

    // tables and enable
    ahb_transfer(1'b1, 16'h4000 + 16'(17 * 4), 32'h8003_2C45, value);
    ahb_transfer(1'b1, 16'h4000 + 16'(600 * 4), 32'h8003_0C07, value);
    ahb_transfer(1'b1, 16'h2000 + 16'(5 * 4), 32'h08C0_0CFF, value);
    ahb_transfer(1'b1, 16'h0004, 32'h1, value);

    for (int n = 0; n < 3; n++) begin
      send_flit(n);
      repeat (n * 5)
        @(posedge clk);
    end
    repeat (200)
      @(posedge clk);
    ahb_transfer(1'b0, 16'h0104, 32'h0, value);

    if (flits_out != 3 || beats_out != 15)
      $display("XCHECK FAIL %0d flits and %0d beats came out, expected 3 and 15", flits_out, beats_out);
    else if (value !== 32'd3)
      $display("XCHECK FAIL FLITS_OUT reads %h, expected 3", value);
    else if (unknowns != 0)
      $display("XCHECK FAIL %0d unknown control outputs", unknowns);
    else
      $display("XCHECK PASS %0d core and %0d fabric edges checked", core_edges, fabric_edges);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL timed out");
    $finish;
  end

endmodule
