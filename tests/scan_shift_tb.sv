// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  tlr dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .rx_valid(1'b0), .rx_ready(), .rx_sof(1'b0), .rx_data(1024'd0), .rx_sector_kind(8'd0), .rx_flit_seq(10'd0),
    .tx_valid(), .tx_sof(), .tx_data(), .tx_sector_kind(), .tx_flit_seq(), .tx_credit(1'b0),
    .ahb_sel(1'b0), .ahb_addr(16'd0), .ahb_trans(2'd0), .ahb_write(1'b0), .ahb_size(3'd0), .ahb_burst(3'd0),
    .ahb_prot(4'd0), .ahb_wdata(32'd0), .ahb_ready(1'b1), .ahb_rdata(), .ahb_readyout(), .ahb_resp(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // chain lengths, and the QN of every flop in chain order, from the chain list
  integer length [0:CHAINS-1];
  integer first [0:CHAINS-1];
  `include "chains.vh"

  // Both clocks shift at 100 MHz. The chains never mix domains, so the phase
  // between clk and hclk does not matter.
  task automatic shift;
    begin
      #5;
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  integer longest;
  integer waiting;
  integer chain;
  integer cycle;
  integer position;
  integer errors [0:CHAINS-1];
  integer measured [0:CHAINS-1];
  reg [CHAINS-1:0] idle;
  reg stream [0:CHAINS-1][0:8191];
  integer seed;
  integer passed;
  integer failed;
  reg expected;

  initial begin
    load_chains;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      measured[chain] = 0;
      if (!(length[chain] > 0)) begin
        $display("scan-shift: chain %0d has no flops in the chain list", chain);
        errors[chain] = 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (2 * longest + 16 > 8192)
      $fatal(1, "scan-shift: chains of %0d flops exceed the testbench's stream", longest);

    // flush with 0: the output then holds the chain's parity
    scan_in = 16'd0;
    for (cycle = 0; cycle < longest + 8; cycle = cycle + 1)
      shift;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      idle[chain] = scan_out[chain];
      if (scan_out[chain] !== length[chain][0]) begin
        $display("scan-shift: chain %0d reads %b after the flush, expected %b", chain, scan_out[chain], length[chain][0]);
        errors[chain] = errors[chain] + 1;
      end
    end

    // a single 1 measures each chain's length
    scan_in = 16'hffff;
    shift;
    scan_in = 16'd0;
    waiting = CHAINS;
    for (cycle = 1; cycle <= 2 * longest + 8 && waiting > 0; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (measured[chain] == 0 && scan_out[chain] !== idle[chain]) begin
          measured[chain] = cycle;
          waiting = waiting - 1;
        end
      shift;
    end

    // load a random stream and unload it while the next one goes in
    seed = 32'h5ca7_0001;
    for (cycle = 0; cycle < 2 * longest + 16; cycle = cycle + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        stream[chain][cycle] = $random(seed);
    for (cycle = 0; cycle < 2 * longest + 16; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream[chain][cycle];
      shift;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= length[chain] - 1 && cycle < 2 * length[chain] + 15) begin
          // an odd chain hands its input back inverted
          expected = stream[chain][cycle - length[chain] + 1] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan-shift: chain %0d unload bit %0d is %b, expected %b", chain, cycle - length[chain] + 1, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end

      // After the longest chain is loaded, every flop holds a known bit: the
      // input bit that entered (position + 1) shifts earlier, inverted once
      // per flop passed.
      if (cycle == longest + 7)
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          for (position = 0; position < length[chain]; position = position + 1) begin
            expected = stream[chain][cycle - position] ^ !position[0];
            if (flop_qn[first[chain] + position] !== expected) begin
              if (errors[chain] < 4)
                $display("scan-shift: chain %0d position %0d holds %b, expected %b", chain, position, flop_qn[first[chain] + position], expected);
              errors[chain] = errors[chain] + 1;
            end
          end
    end

    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (measured[chain] !== length[chain])
        errors[chain] = errors[chain] + 1;
      $display("scan-shift: chain %2d  listed %5d  measured %5d  %s  errors %0d  %s", chain, length[chain],
               measured[chain], length[chain][0] ? "inverting    " : "non-inverting", errors[chain],
               errors[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] == 0)
        passed = passed + 1;
      else
        failed = failed + 1;
    end
    $display("scan-shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
