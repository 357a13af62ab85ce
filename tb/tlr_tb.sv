// Self-checking top-level testbench of the rewrite engine
package tlr_stimulus_pkg;
  import tlr_model_pkg::*;

  int bench_bugs = 0;

  function automatic void bench_bug(string text);
    bench_bugs++;
    $display("BENCH FAIL testbench: %s", text);
  endfunction

  // xorshift64*, so that runs repeat on any simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function slot_t slot();
      return {next(), next(), next(), next()};
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 32; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // What the link layer offers for one flit
  class stimulus_flit;
    beat_t beat[BEATS];
    bit [7:0] kind[BEATS];
    bit [9:0] seq;
    int gap_before[BEATS];
    bit sof_flip[BEATS];
    string label;

    function new();
      foreach (beat[b]) begin
        beat[b] = '0;
        kind[b] = '0;
        gap_before[b] = 0;
        sof_flip[b] = 1'b0;
      end
      seq = '0;
      label = "";
    endfunction
  endclass

  // Lays out a flit slot by slot, keeping the same count of owed data slots
  // as the parser does, so that the intended packing is the parsed one.
  class flit_builder;
    stimulus_flit flit;
    random_source random;
    int cursor;
    int owed;
    int fields;

    function new(random_source random, string label);
      this.random = random;
      flit = new();
      flit.label = label;
      foreach (flit.beat[b])
        flit.beat[b] = random.beat();
      flit.kind[4][7:6] = 2'(random.below(4));
      cursor = 0;
      owed = 0;
      fields = 0;
    endfunction

    function void set_kind(int s, bit [1:0] value);
      flit.kind[s / 4][2 * (s % 4) +: 2] = value;
    endfunction

    function void put(int n, slot_t value);
      flit.beat[n / 8][128 * (n % 8) +: 128] = value;
    endfunction

    function void open_sector();
      if (cursor >= PARSED_SLOTS)
        bench_bug($sformatf("%s: slot %0d is past the parsed sectors", flit.label, cursor));
      if (cursor % 2 == 0)
        set_kind(cursor / 2, 2'd1);
    endfunction

    function void header(slot_t value);
      if (owed != 0)
        bench_bug($sformatf("%s: header at slot %0d while %0d data slots are owed", flit.label, cursor, owed));
      open_sector();
      put(cursor, value);
      owed = int'(value[7:4]);
      fields++;
      cursor++;
    endfunction

    function void data();
      if (owed == 0)
        bench_bug($sformatf("%s: data at slot %0d with nothing owed", flit.label, cursor));
      open_sector();
      put(cursor, random.slot());
      owed--;
      cursor++;
    endfunction

    function void idle_slot();
      slot_t value;
      if (owed != 0)
        bench_bug($sformatf("%s: idle slot at %0d while data is owed", flit.label, cursor));
      open_sector();
      value = random.slot();
      value[3:0] = 4'd0;
      put(cursor, value);
      cursor++;
    endfunction

    // completes a half-used sector
    function void align();
      if (cursor % 2 == 1) begin
        if (owed > 0)
          data();
        else
          idle_slot();
      end
    endfunction

    function void control_sector();
      align();
      set_kind(cursor / 2, random.chance(80) ? 2'd2 : 2'd3);
      cursor += 2;
    endfunction

    function void idle_sector();
      align();
      set_kind(cursor / 2, 2'd0);
      cursor += 2;
    endfunction

    // a transaction sector whose two slots are idle, so it is squeezed out
    function void empty_sector();
      align();
      idle_slot();
      idle_slot();
    endfunction

    function void skip_to(int slot);
      while (cursor < slot) begin
        if (cursor % 2 == 1)
          align();
        else
          idle_sector();
      end
    endfunction

    function stimulus_flit finish();
      align();
      while (cursor < PARSED_SLOTS)
        idle_sector();
      return flit;
    endfunction
  endclass

endpackage

module tlr_tb;
  import tlr_model_pkg::*;
  import tlr_stimulus_pkg::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int LATENCY_BOUND = 12;
  localparam int MAX_ERRORS = 20;

  // Clocks and resets

  real clk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // Ports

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

  // Run state

  string test_name;
  int seed;
  bit verbose;
  int errors;
  random_source random;
  table_store tables;
  counter_array_t counts;
  longint cycle;
  longint hcycle;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Core domain: link layer, switch core and scoreboard

  stimulus_flit rx_queue[$];
  stimulus_flit driver_flit;
  bit driver_active;
  int driver_beat;
  int driver_gap;
  bit driver_offering;

  input_flit in_flit;
  int in_beat;
  input_flit expected[$];
  realtime expected_time[$];
  int expected_version[$];
  realtime in_flit_time;
  int in_flit_version;
  longint watchdog_limit;
  longint flits_started;
  longint flits_finished;
  longint last_progress;
  bit traffic_enable_model;
  bit core_reset_seen;
  bit rst_sampled;
  bit rst_previous_low;

  int out_beat;
  beat_t out_data[BEATS];
  bit [7:0] out_kind[BEATS];
  bit [9:0] out_seq;
  longint out_first_edge;
  int version_floor;
  int completed_version;

  longint sof_edges[$];
  realtime sof_times[$];
  longint ingress_sof_edges[$];
  longint egress_end_edges[$];
  int worst_latency;
  int uncontended_flits;
  int padded_flits;
  int checked_flits;
  input_flit last_flit;
  int last_latency;
  int last_pads;
  bit last_contended;
  longint beats_sent;

  // switch core
  int credit_count;
  int switch_buffer;
  longint credit_due[$];
  bit credit_starve;
  int drain_percent;
  int return_delay_low;
  int return_delay_high;
  bit reset_credit_noise;
  bit release_credit;

  // core reset
  int core_reset_request;
  int core_reset_remaining;
  realtime rst_fall_time;
  realtime rst_rise_time;

  // table accesses in flight, for the contention rule
  int core_access_busy;
  realtime core_access_end;

  // AHB master

  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_ANY} expect_e;

  typedef struct {
    int id;
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [15:0] addr;
    bit [2:0] size;
    bit [2:0] burst;
    bit [3:0] prot;
    bit [31:0] wdata;
    int idle_before;
    int foreign_wait;
    expect_e expectation;
    int table_write;
    int version;
  } ahb_request_t;

  typedef struct {
    bit error;
    bit aborted;
    bit [31:0] rdata;
    int waits;
    realtime start;
    realtime finish;
  } ahb_response_t;

  ahb_request_t ahb_queue[$];
  ahb_response_t ahb_responses[int];
  int ahb_next_id;
  bit addr_active;
  ahb_request_t addr_request;
  bit data_active;
  ahb_request_t data_request;
  int data_waits;
  bit error_first;
  realtime data_start;
  int idle_count;
  int foreign_hold;
  logic foreign_wait;
  bit fabric_reset_seen;
  bit hreset_sampled;
  bit hreset_previous_low;
  int fabric_reset_request;
  int fabric_reset_remaining;
  bit decoy_valid;
  ahb_request_t decoy_request;
  int ahb_max_waits;

  assign ahb_ready = foreign_wait ? 1'b0 : ahb_readyout;

  // Clocks

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    clk_period_ns = 0.914;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.914;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #0.3;
        forever begin
          #(HCLK_PERIOD_NS / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  end

  // Core-domain edge: monitors first, then the drivers for the next cycle

  always @(posedge clk) begin
    bit taken;
    bit pulse;
    cycle = cycle + 1;
    rst_sampled = rst_n;
    taken = 1'b0;

    if (!rst_sampled) begin
      if (rst_previous_low && (rx_ready || tx_valid))
        fail("rx_ready or tx_valid high during core reset");
      // a beat the switch core samples in the first reset cycle is lost with its flit
      if (tx_valid && core_reset_seen) begin
        if (credit_count <= 0)
          fail("tx_valid without a credit");
        switch_buffer++;
      end
      core_reset_edge();
    end else if (core_reset_seen) begin
      taken = rx_valid && rx_ready;
      if (taken)
        ingress_beat();
      if (tx_valid) begin
        if (credit_count <= 0)
          fail("tx_valid without a credit");
        switch_buffer++;
        if (switch_buffer > CREDITS)
          fail("switch core buffer overrun");
        egress_beat();
      end
      if (tx_credit)
        credit_count++;
      if (tx_valid)
        credit_count--;
      if (credit_count > CREDITS)
        bench_bug($sformatf("credit count %0d", credit_count));
    end

    // switch core drains its buffer and owes the credits back
    if (switch_buffer > 0 && random.chance(drain_percent)) begin
      switch_buffer--;
      credit_due.push_back(cycle + random.range(return_delay_low, return_delay_high));
    end
    if (!rst_sampled) begin
      credit_due.delete();
      for (int i = 0; i < CREDITS - switch_buffer; i++)
        credit_due.push_back(0);
    end

    // core reset sequencing, with a credit in the first cycle after release if asked
    pulse = 1'b0;
    if (core_reset_remaining > 0) begin
      core_reset_remaining--;
      if (core_reset_remaining == 0) begin
        rst_n <= 1'b1;
        rst_rise_time = $realtime;
        if (release_credit && credit_due.size() > 0) begin
          pulse = 1'b1;
          void'(credit_due.pop_front());
        end
      end else if (reset_credit_noise) begin
        pulse = random.chance(50);
      end
    end else if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      rst_fall_time = $realtime;
      core_reset_remaining = core_reset_request;
      core_reset_request = 0;
      pulse = reset_credit_noise;
    end else if (rst_sampled && !credit_starve && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      pulse = 1'b1;
      void'(credit_due.pop_front());
    end
    tx_credit <= pulse;
    if (rst_sampled && core_reset_remaining == 0 && core_reset_seen
        && credit_count + switch_buffer + credit_due.size() + int'(pulse) != CREDITS)
      bench_bug($sformatf("credits lost: count %0d, buffer %0d, owed %0d", credit_count, switch_buffer, credit_due.size()));

    drive_ingress(taken);
    progress_watchdog();
    rst_previous_low = !rst_sampled;
  end

  function automatic void core_reset_edge();
    core_reset_seen = 1'b1;
    credit_count = 0;
    in_beat = 0;
    in_flit = null;
    expected.delete();
    out_beat = 0;
    flits_started = 0;
    flits_finished = 0;
    traffic_enable_model = 1'b0;
    foreach (counts[i])
      counts[i] = '0;
    driver_active = 1'b0;
    driver_offering = 1'b0;
    last_progress = cycle;
  endfunction

  function automatic void ingress_beat();
    last_progress = cycle;
    if (in_beat == 0) begin
      if (!traffic_enable_model)
        fail("a new flit was taken while traffic is disabled");
      in_flit = new();
      in_flit.seq = rx_flit_seq;
      in_flit.first_edge = cycle;
      in_flit.contended = (flits_started != flits_finished) || credit_count < BEATS;
      in_flit_time = $realtime;
      in_flit_version = completed_version;
      counts[FLITS_IN]++;
      flits_started++;
    end
    if (rx_sof != (in_beat == 0))
      counts[FRAMING]++;
    in_flit.beat_edge[in_beat] = cycle;
    in_flit.beat[in_beat] = rx_data;
    in_flit.kind[in_beat] = rx_sector_kind;
    in_beat++;
    if (in_beat == BEATS) begin
      in_flit.parse();
      expected.push_back(in_flit);
      expected_time.push_back(in_flit_time);
      expected_version.push_back(in_flit_version);
      in_beat = 0;
    end
  endfunction

  function automatic void egress_beat();
    beats_sent++;
    last_progress = cycle;
    if (out_beat == 0) begin
      if (!tx_sof)
        fail("first beat of a flit without tx_sof");
      out_first_edge = cycle;
      out_seq = tx_flit_seq;
    end else begin
      if (tx_sof)
        fail($sformatf("tx_sof on beat %0d of a flit", out_beat));
      if (tx_flit_seq != out_seq)
        fail($sformatf("tx_flit_seq %0d on beat %0d, %0d on beat 0", tx_flit_seq, out_beat, out_seq));
    end
    out_data[out_beat] = tx_data;
    out_kind[out_beat] = tx_sector_kind;
    out_beat++;
    if (out_beat == BEATS) begin
      out_beat = 0;
      counts[FLITS_OUT]++;
      flits_finished++;
      check_flit();
    end
  endfunction

  function automatic void check_flit();
    input_flit flit;
    realtime first_time;
    int version_low;
    string message;
    int pads;
    int latency;
    bit contended;

    if (expected.size() == 0) begin
      fail("a flit left that never entered");
      return;
    end
    flit = expected.pop_front();
    first_time = expected_time.pop_front();
    version_low = expected_version.pop_front();
    checked_flits++;
    if (out_seq != flit.seq)
      fail($sformatf("tx_flit_seq %0d, expected %0d", out_seq, flit.seq));
    message = check_output(flit, tables, out_data, out_kind, version_low, tables.writes, version_floor, counts, pads);
    if (message != "")
      fail(message);

    latency = int'(out_first_edge - flit.first_edge);
    contended = flit.contended || core_access_busy > 0 || core_access_end >= first_time - 20.0 * clk_period_ns;
    if (verbose)
      $display("flit %0d: beats taken at cycle %0d +0 +%0d +%0d +%0d +%0d, first beat out after %0d cycles, %0d pads, %0s",
               flit.seq, flit.first_edge, flit.beat_edge[1] - flit.first_edge, flit.beat_edge[2] - flit.first_edge,
               flit.beat_edge[3] - flit.first_edge, flit.beat_edge[4] - flit.first_edge, latency, pads,
               contended ? "contended" : "uncontended");
    sof_edges.push_back(out_first_edge);
    sof_times.push_back($realtime);
    ingress_sof_edges.push_back(flit.first_edge);
    egress_end_edges.push_back(cycle);
    last_flit = flit;
    last_latency = latency;
    last_pads = pads;
    last_contended = contended;
    if (pads > 0) begin
      padded_flits++;
      if (latency < LATENCY_BOUND)
        fail($sformatf("first beat padded with %0d sectors after only %0d cycles (%s)", pads, latency, flit.describe()));
    end
    if (!contended) begin
      uncontended_flits++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("first beat after %0d cycles (%s)", latency, flit.describe()));
      if (pads > 0 && latency != LATENCY_BOUND)
        fail($sformatf("padded first beat after %0d cycles, not at the deadline", latency));
    end
  endfunction

  // Link layer: whole flits, with the gaps and sof errors each one asks for
  function automatic void drive_ingress(bit taken);
    if (!rst_sampled) begin
      rx_valid <= 1'b0;
      return;
    end
    if (taken && driver_active) begin
      driver_offering = 1'b0;
      driver_beat++;
      if (driver_beat == BEATS)
        driver_active = 1'b0;
      else
        driver_gap = driver_flit.gap_before[driver_beat];
    end
    if (!driver_active && rx_queue.size() > 0) begin
      driver_flit = rx_queue.pop_front();
      driver_active = 1'b1;
      driver_beat = 0;
      driver_gap = driver_flit.gap_before[0];
    end
    if (driver_active && !driver_offering) begin
      if (driver_gap > 0)
        driver_gap--;
      else
        driver_offering = 1'b1;
    end
    rx_valid <= driver_offering;
    if (driver_offering) begin
      rx_data <= driver_flit.beat[driver_beat];
      rx_sector_kind <= driver_flit.kind[driver_beat];
      rx_sof <= (driver_beat == 0) ^ driver_flit.sof_flip[driver_beat];
      rx_flit_seq <= driver_beat == 0 ? driver_flit.seq : 10'(cycle);
    end else begin
      rx_data <= {32{32'(cycle) ^ 32'hA5C3_0F96}};
      rx_sector_kind <= 8'(cycle);
      rx_sof <= cycle[0];
      rx_flit_seq <= 10'(cycle * 7);
    end
  endfunction

  function automatic void progress_watchdog();
    bit pending;
    pending = expected.size() > 0 || in_beat != 0 || out_beat != 0;
    if (pending && credit_count > 0 && !credit_starve && cycle - last_progress > watchdog_limit)
      fail($sformatf("no progress for %0d cycles with %0d flits inside", cycle - last_progress, expected.size()));
    if (pending && cycle - last_progress > watchdog_limit)
      last_progress = cycle;
  endfunction

  // Fabric-domain edge: AHB-Lite master and fabric reset

  function automatic bit core_address(bit [15:0] addr);
    return addr == ADDR_CONTROL || (addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 16'h40)
           || (addr >= ADDR_PARTITION && addr < ADDR_PARTITION + 16'h100)
           || (addr >= ADDR_ROUTE && addr < ADDR_ROUTE + 16'h1000);
  endfunction

  function automatic void ahb_accepted(ref ahb_request_t request);
    if (core_address(request.addr))
      core_access_busy++;
    if (request.table_write == 1)
      tables.write_route(int'(request.addr[11:2]), request.wdata);
    if (request.table_write == 2)
      tables.write_partition(int'(request.addr[7:2]), request.wdata);
    request.version = tables.writes;
    if (request.write && request.addr == ADDR_CONTROL && request.wdata[0] && request.expectation != EXPECT_ERROR)
      traffic_enable_model = 1'b1;
  endfunction

  function automatic void ahb_completed(ahb_request_t request, ahb_response_t response);
    if (core_address(request.addr)) begin
      core_access_busy--;
      core_access_end = $realtime;
    end
    if (request.table_write != 0 && !response.error && request.version > completed_version)
      completed_version = request.version;
    if (request.table_write != 0 && response.error)
      fail($sformatf("table write to %04h got ERROR", request.addr));
    if (request.write && request.addr == ADDR_CONTROL && !response.error && !request.wdata[0])
      traffic_enable_model = 1'b0;
    if (request.write && request.addr == ADDR_CONTROL && response.error && request.expectation != EXPECT_ERROR)
      traffic_enable_model = 1'b0;
    if (response.waits > ahb_max_waits)
      ahb_max_waits = response.waits;
  endfunction

  always @(posedge hclk) begin
    ahb_response_t response;
    hcycle = hcycle + 1;
    hreset_sampled = hresetn;

    if (!hreset_sampled) begin
      if (hreset_previous_low && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail("ahb_readyout or ahb_resp not idle during fabric reset");
      if (data_active) begin
        response.error = 1'b0;
        response.aborted = 1'b1;
        response.rdata = '0;
        response.waits = data_waits;
        response.start = data_start;
        response.finish = $realtime;
        ahb_responses[data_request.id] = response;
        if (core_address(data_request.addr))
          core_access_busy--;
        core_access_end = $realtime;
      end
      data_active = 1'b0;
      fabric_reset_seen = 1'b1;
    end else if (fabric_reset_seen) begin
      if (data_active) begin
        if (ahb_readyout) begin
          if (ahb_resp && !error_first)
            fail($sformatf("one-cycle ERROR response at %04h", data_request.addr));
          if (!ahb_resp && error_first)
            fail($sformatf("ERROR response at %04h ended as OKAY", data_request.addr));
          response.error = ahb_resp;
          response.aborted = 1'b0;
          response.rdata = ahb_rdata;
          response.waits = data_waits;
          response.start = data_start;
          response.finish = $realtime;
          ahb_responses[data_request.id] = response;
          ahb_completed(data_request, response);
          data_active = 1'b0;
        end else begin
          if (error_first)
            fail($sformatf("ERROR response at %04h longer than two cycles", data_request.addr));
          error_first = ahb_resp;
          data_waits++;
          if (data_waits > 400)
            fail($sformatf("AHB access to %04h not answered after %0d wait states", data_request.addr, data_waits));
        end
      end else if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail("ahb_readyout low or ahb_resp set with no transfer in its data phase");
      end

      // address phase
      if (addr_active && ahb_ready) begin
        addr_active = 1'b0;
        if (addr_request.sel && addr_request.trans[1]) begin
          ahb_accepted(addr_request);
          data_request = addr_request;
          data_active = 1'b1;
          data_waits = 0;
          error_first = 1'b0;
          data_start = $realtime;
          ahb_wdata <= addr_request.wdata;
        end else begin
          response.error = 1'b0;
          response.aborted = 1'b0;
          response.rdata = '0;
          response.waits = 0;
          response.start = $realtime;
          response.finish = $realtime;
          ahb_responses[addr_request.id] = response;
        end
      end
    end
    hreset_previous_low = !hreset_sampled;

    // fabric reset sequencing
    if (fabric_reset_remaining > 0) begin
      fabric_reset_remaining--;
      if (fabric_reset_remaining == 0)
        hresetn <= 1'b1;
    end else if (fabric_reset_request > 0) begin
      hresetn <= 1'b0;
      fabric_reset_remaining = fabric_reset_request;
      fabric_reset_request = 0;
      if (addr_active) begin
        response.error = 1'b0;
        response.aborted = 1'b1;
        response.rdata = '0;
        response.waits = 0;
        response.start = $realtime;
        response.finish = $realtime;
        ahb_responses[addr_request.id] = response;
        addr_active = 1'b0;
      end
    end

    // next address phase
    if (foreign_hold > 0) begin
      foreign_hold--;
      foreign_wait <= foreign_hold > 0;
    end
    if (fabric_reset_remaining > 0) begin
      idle_count = 0;
      if (decoy_valid)
        present(decoy_request);
      else
        present_idle();
    end else if (!addr_active) begin
      if (ahb_queue.size() > 0 && idle_count >= ahb_queue[0].idle_before) begin
        addr_request = ahb_queue.pop_front();
        addr_active = 1'b1;
        idle_count = 0;
        present(addr_request);
        foreign_hold = addr_request.foreign_wait;
        foreign_wait <= addr_request.foreign_wait > 0;
      end else begin
        if (ahb_queue.size() > 0)
          idle_count++;
        present_idle();
      end
    end
  end

  function automatic void present(ahb_request_t request);
    ahb_sel <= request.sel;
    ahb_trans <= request.trans;
    ahb_write <= request.write;
    ahb_addr <= request.addr;
    ahb_size <= request.size;
    ahb_burst <= request.burst;
    ahb_prot <= request.prot;
  endfunction

  function automatic void present_idle();
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_write <= 1'b0;
    ahb_addr <= 16'(hcycle * 16'h1234);
    ahb_size <= 3'd2;
    ahb_burst <= 3'd0;
    ahb_prot <= 4'b0011;
  endfunction

  // AHB requests from the tests

  function automatic ahb_request_t request(bit write, bit [15:0] addr, bit [31:0] wdata);
    ahb_request_t value;
    value.id = 0;
    value.sel = 1'b1;
    value.trans = 2'b10;
    value.write = write;
    value.addr = addr;
    value.size = 3'd2;
    value.burst = 3'd0;
    value.prot = 4'b0011;
    value.wdata = wdata;
    value.idle_before = 0;
    value.foreign_wait = 0;
    value.expectation = EXPECT_OKAY;
    value.table_write = 0;
    value.version = 0;
    return value;
  endfunction

  function automatic int ahb_push(ahb_request_t value);
    ahb_next_id++;
    value.id = ahb_next_id;
    ahb_queue.push_back(value);
    return value.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_response_t response);
    while (!ahb_responses.exists(id))
      @(posedge hclk);
    response = ahb_responses[id];
    ahb_responses.delete(id);
  endtask

  task automatic ahb_access(ahb_request_t value, output ahb_response_t response);
    int id;
    id = ahb_push(value);
    ahb_wait(id, response);
  endtask

  task automatic ahb_drain();
    while (ahb_queue.size() > 0 || addr_active || data_active)
      @(posedge hclk);
    ahb_responses.delete();
  endtask

  task automatic expect_read(bit [15:0] addr, bit [31:0] value, string what);
    ahb_response_t response;
    ahb_access(request(1'b0, addr, '0), response);
    if (response.aborted || response.error)
      fail($sformatf("%s: read of %04h got %s", what, addr, response.error ? "ERROR" : "no response"));
    else if (response.rdata !== value)
      fail($sformatf("%s: read %08h from %04h, expected %08h", what, response.rdata, addr, value));
  endtask

  task automatic read_register(bit [15:0] addr, output bit [31:0] value, output bit error);
    ahb_response_t response;
    ahb_access(request(1'b0, addr, '0), response);
    value = response.rdata;
    error = response.error || response.aborted;
  endtask

  task automatic expect_write(bit [15:0] addr, bit [31:0] value, string what);
    ahb_response_t response;
    ahb_access(request(1'b1, addr, value), response);
    if (response.aborted || response.error)
      fail($sformatf("%s: write of %04h got %s", what, addr, response.error ? "ERROR" : "no response"));
  endtask

  task automatic expect_error(ahb_request_t value, string what);
    ahb_response_t response;
    value.expectation = EXPECT_ERROR;
    ahb_access(value, response);
    if (!response.error)
      fail($sformatf("%s: %s of %04h (size %0d, prot %b) got OKAY, expected ERROR", what,
                     value.write ? "write" : "read", value.addr, value.size, value.prot));
  endtask

  function automatic int route_write(int index, bit [31:0] value);
    ahb_request_t access;
    access = request(1'b1, ADDR_ROUTE + 16'(index * 4), value);
    access.table_write = 1;
    return ahb_push(access);
  endfunction

  function automatic int partition_write(int index, bit [31:0] value);
    ahb_request_t access;
    access = request(1'b1, ADDR_PARTITION + 16'(index * 4), value);
    access.table_write = 2;
    return ahb_push(access);
  endfunction

  task automatic enable_traffic(bit enable);
    expect_write(ADDR_CONTROL, {31'd0, enable}, "CONTROL.enable");
  endtask

  // Table plan: a few partitions, sources and routes chosen so that every
  // drop reason can be asked for

  int partition_id[4];
  int valid_sources[$];
  int strict_sources[$];
  int invalid_sources[$];
  int source_group[64];
  bit [7:0] source_permit[64];
  int group_routes[4][$];
  int hot_routes[$];
  int hot_sources[$];
  int hot_percent;
  int invalid_routes[$];
  bit route_taken[ROUTE_ENTRIES];
  bit source_taken[PARTITION_ENTRIES];

  function automatic int fresh_route(int bank);
    int index;
    do begin
      index = random.below(ROUTE_ENTRIES);
      if (bank >= 0)
        index = (bank << 8) | (index & 8'hFC) | bank;
    end while (route_taken[index]);
    route_taken[index] = 1'b1;
    return index;
  endfunction

  function automatic int fresh_source();
    int index;
    do
      index = random.below(PARTITION_ENTRIES);
    while (source_taken[index]);
    source_taken[index] = 1'b1;
    return index;
  endfunction

  function automatic bit [31:0] route_entry(bit valid, int group);
    bit [31:0] value;
    value = random.next();
    value[31] = valid;
    if (group >= 0)
      value[20:15] = 6'(partition_id[group]);
    return value;
  endfunction

  function automatic bit [31:0] partition_entry(bit valid, int group, bit [7:0] permit);
    bit [31:0] value;
    value = random.next();
    value[27] = valid;
    if (group >= 0)
      value[26:21] = 6'(partition_id[group]);
    value[7:0] = permit;
    return value;
  endfunction

  // writes the plan through AHB, pipelined, and waits for every answer
  task automatic plan_tables(int routes_per_group, int route_invalid, int sources_valid, int sources_strict,
                             int sources_invalid, int bank);
    int index;
    bit [7:0] permit;
    int ids[$];
    ahb_response_t response;
    for (int g = 0; g < 4; g++)
      partition_id[g] = (g * 16) + random.below(16);
    for (int g = 0; g < 4; g++)
      for (int r = 0; r < routes_per_group; r++) begin
        index = fresh_route(bank);
        group_routes[g].push_back(index);
        ids.push_back(route_write(index, route_entry(1'b1, g)));
      end
    for (int r = 0; r < route_invalid; r++) begin
      index = fresh_route(bank);
      invalid_routes.push_back(index);
      ids.push_back(route_write(index, route_entry(1'b0, -1)));
    end
    for (int s = 0; s < sources_valid + sources_strict; s++) begin
      index = fresh_source();
      source_group[index] = s % 4;
      permit = 8'hFF;
      if (s >= sources_valid) begin
        permit = 8'(random.next()) | 8'h01;
        permit[random.range(1, 7)] = 1'b0;
        strict_sources.push_back(index);
      end else begin
        valid_sources.push_back(index);
      end
      source_permit[index] = permit;
      ids.push_back(partition_write(index, partition_entry(1'b1, s % 4, permit)));
    end
    for (int s = 0; s < sources_invalid; s++) begin
      index = fresh_source();
      invalid_sources.push_back(index);
      source_group[index] = random.below(4);
      ids.push_back(partition_write(index, partition_entry(1'b0, source_group[index], 8'hFF)));
    end
    foreach (ids[i])
      ahb_wait(ids[i], response);
  endtask

  typedef struct {
    int source;
    int accelerator;
    bit [3:0] field_type;
  } field_choice_t;

  function automatic bit [3:0] type_for(bit [7:0] permit, bit allowed);
    bit [3:0] value;
    do
      value = 4'(random.range(1, 15));
    while (permit[value[2:0]] != allowed);
    return value;
  endfunction

  function automatic int any_source();
    int roll;
    roll = random.below(3);
    if (roll == 1 && invalid_sources.size() > 0)
      return invalid_sources[random.below(invalid_sources.size())];
    if (roll == 2 && strict_sources.size() > 0)
      return strict_sources[random.below(strict_sources.size())];
    return valid_sources[random.below(valid_sources.size())];
  endfunction

  // A field aimed at one outcome. Later conditions fail too where they can,
  // so that the order of the drop reasons is seen.
  function automatic field_choice_t choose_field(int outcome);
    field_choice_t choice;
    int group;
    case (outcome)
      DROP_ROUTE: begin
        choice.source = any_source();
        choice.accelerator = invalid_routes[random.below(invalid_routes.size())];
        choice.field_type = 4'(random.range(1, 15));
      end
      DROP_PARTITION: begin
        choice.source = invalid_sources[random.below(invalid_sources.size())];
        group = random.below(4);
        choice.accelerator = group_routes[group][random.below(group_routes[group].size())];
        choice.field_type = 4'(random.range(1, 15));
      end
      DROP_MISMATCH: begin
        if (strict_sources.size() > 0 && random.chance(50))
          choice.source = strict_sources[random.below(strict_sources.size())];
        else
          choice.source = valid_sources[random.below(valid_sources.size())];
        group = (source_group[choice.source] + random.range(1, 3)) % 4;
        choice.accelerator = group_routes[group][random.below(group_routes[group].size())];
        choice.field_type = 4'(random.range(1, 15));
      end
      DROP_PERMISSION: begin
        choice.source = strict_sources[random.below(strict_sources.size())];
        group = source_group[choice.source];
        choice.accelerator = group_routes[group][random.below(group_routes[group].size())];
        choice.field_type = type_for(source_permit[choice.source], 1'b0);
      end
      default: begin
        if (strict_sources.size() > 0 && random.chance(20))
          choice.source = strict_sources[random.below(strict_sources.size())];
        else
          choice.source = valid_sources[random.below(valid_sources.size())];
        group = source_group[choice.source];
        choice.accelerator = group_routes[group][random.below(group_routes[group].size())];
        choice.field_type = type_for(source_permit[choice.source], 1'b1);
      end
    endcase
    return choice;
  endfunction

  int kept_percent;

  function automatic int random_outcome();
    int roll;
    if (random.chance(kept_percent))
      return FIELDS_KEPT;
    roll = random.below(4);
    if (roll == 0 && invalid_routes.size() > 0)
      return DROP_ROUTE;
    if (roll == 1 && invalid_sources.size() > 0)
      return DROP_PARTITION;
    if (roll == 3 && strict_sources.size() > 0)
      return DROP_PERMISSION;
    return DROP_MISMATCH;
  endfunction

  function automatic slot_t field_header(int length);
    field_choice_t choice;
    slot_t value;
    if (hot_percent > 0 && random.chance(hot_percent)) begin
      choice.source = hot_sources[random.below(hot_sources.size())];
      choice.accelerator = hot_routes[random.below(hot_routes.size())];
      choice.field_type = type_for(8'hFF, 1'b1);
    end else
      choice = choose_field(random_outcome());
    value = random.slot();
    value[3:0] = choice.field_type;
    value[7:4] = 4'(length);
    value[13:8] = 6'(choice.source);
    value[23:14] = 10'(choice.accelerator);
    return value;
  endfunction

  // Packings

  int flit_seq;

  function automatic stimulus_flit finish_flit(flit_builder builder);
    stimulus_flit flit;
    flit = builder.finish();
    flit.seq = 10'(flit_seq);
    flit_seq++;
    return flit;
  endfunction

  // n headers back to back, the last one owing `tail` data slots
  function automatic void headers(flit_builder builder, int count, int tail);
    for (int i = 0; i < count; i++)
      builder.header(field_header(i == count - 1 ? tail : 0));
  endfunction

  function automatic void data_slots(flit_builder builder);
    while (builder.owed > 0)
      builder.data();
  endfunction

  // filler up to sector 18: control sectors, or idle ones
  function automatic void fill_rest(flit_builder builder, bit occupied);
    builder.align();
    while (builder.cursor < PARSED_SLOTS) begin
      if (occupied)
        builder.control_sector();
      else
        builder.idle_sector();
    end
  endfunction

  // 8 fields in beat 0 and 6 in beat 1, every sector occupied
  function automatic stimulus_flit packing_early();
    flit_builder builder;
    builder = new(random, "8 fields in beat 0, 6 in beat 1");
    headers(builder, 8, 0);
    headers(builder, 6, 15);
    data_slots(builder);
    fill_rest(builder, 1'b1);
    return finish_flit(builder);
  endfunction

  // first fields in beat 3 (and 4), beats before them control or idle
  function automatic stimulus_flit packing_late(int in_beat3, int in_beat4, bit occupied_before, string label);
    flit_builder builder;
    builder = new(random, label);
    while (builder.cursor < 32 - 2 * ((in_beat3 + 1) / 2)) begin
      if (occupied_before)
        builder.control_sector();
      else
        builder.idle_sector();
    end
    headers(builder, in_beat3, 0);
    builder.align();
    builder.skip_to(32);
    headers(builder, in_beat4, 0);
    return finish_flit(builder);
  endfunction

  // 14 fields at random places, with their data filling most of the flit
  function automatic stimulus_flit packing_dense();
    flit_builder builder;
    int remaining;
    int spare;
    builder = new(random, "dense 14 fields");
    remaining = 14;
    spare = PARSED_SLOTS - 14;
    while (builder.cursor < PARSED_SLOTS) begin
      if (builder.owed > 0)
        builder.data();
      else if (remaining > 0 && (random.chance(60) || spare == 0)) begin
        int length;
        length = remaining == 1 ? (spare < 15 ? spare : 15) : random.range(0, spare < 4 ? spare : 4);
        builder.header(field_header(length));
        spare -= length;
        remaining--;
      end else if (builder.cursor % 2 == 0 && spare >= 2 && random.chance(30)) begin
        builder.control_sector();
        spare -= 2;
      end else if (spare > 0) begin
        builder.idle_slot();
        spare--;
      end else
        builder.idle_slot();
    end
    return finish_flit(builder);
  endfunction

  // any mix: idle, control and reserved sectors, odd idle slots, long data, overflow
  function automatic stimulus_flit packing_random(int field_target);
    flit_builder builder;
    int remaining;
    int roll;
    builder = new(random, $sformatf("random, %0d fields", field_target));
    remaining = field_target;
    while (builder.cursor < PARSED_SLOTS) begin
      if (builder.cursor % 2 == 0) begin
        roll = random.below(100);
        if (roll < 8) begin
          builder.idle_sector();
          continue;
        end
        if (roll < 16) begin
          builder.control_sector();
          continue;
        end
        if (roll < 20 && builder.owed == 0) begin
          builder.empty_sector();
          continue;
        end
      end
      if (builder.owed > 0)
        builder.data();
      else if (remaining > 0 && random.chance(70)) begin
        roll = random.below(100);
        builder.header(field_header(roll < 55 ? 0 : roll < 85 ? random.range(1, 3) : random.range(4, 15)));
        remaining--;
      end else
        builder.idle_slot();
    end
    return finish_flit(builder);
  endfunction

  // sectors without a header up to the given slot: idle, control or both slots idle
  function automatic void filler_to(flit_builder builder, int slot, int style);
    while (builder.cursor < slot) begin
      if (builder.cursor % 2 == 1)
        builder.align();
      else if (style == 0 || (style == 2 && random.chance(40)))
        builder.idle_sector();
      else if (style == 1 || random.chance(50))
        builder.control_sector();
      else
        builder.empty_sector();
    end
  endfunction

  // Beat 0 ends on an even field, so the pair is split: its partner is the
  // first header of a later beat. The last field of beat 0 may owe data
  // that runs on into the next beats.
  function automatic stimulus_flit packing_split(int first_fields, int partner_beat, int later_fields);
    flit_builder builder;
    int tail;
    builder = new(random, $sformatf("beat 0 ends on field %0d, its partner opens beat %0d with %0d headers",
                                    first_fields - 1, partner_beat, later_fields));
    tail = 8 * partner_beat - first_fields - 1;
    tail = random.range(0, tail > 15 ? 15 : tail);
    headers(builder, first_fields, tail);
    data_slots(builder);
    filler_to(builder, 8 * partner_beat, random.below(3));
    headers(builder, later_fields, 0);
    return finish_flit(builder);
  endfunction

  // one field in each beat, so that fields 0, 2 and 4 each wait for a partner
  function automatic stimulus_flit packing_one_per_beat();
    flit_builder builder;
    builder = new(random, "one field in each beat");
    for (int b = 0; b < BEATS; b++) begin
      filler_to(builder, 8 * b + 2 * random.below(b == 4 ? 3 : 4), 2);
      builder.header(field_header(0));
      builder.align();
    end
    return finish_flit(builder);
  endfunction

  // Scheduling and draining

  function automatic int flits_pending();
    return expected.size() + int'(in_beat != 0) + rx_queue.size() + int'(driver_active && driver_beat == 0);
  endfunction

  function automatic void send(stimulus_flit flit);
    rx_queue.push_back(flit);
  endfunction

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while ((rx_queue.size() > 0 || driver_active || expected.size() > 0 || in_beat != 0 || out_beat != 0)
           && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit)
      fail($sformatf("traffic not drained after %0d cycles: %0d queued, %0d inside", limit, rx_queue.size(), expected.size()));
    repeat (20)
      @(posedge clk);
  endtask

  // waits until the flit in the driver is out on its own
  task automatic send_alone(stimulus_flit flit);
    send(flit);
    wait_drained(2000);
    while (credit_count < BEATS)
      @(posedge clk);
    repeat (random.range(1, 4))
      @(posedge clk);
  endtask

  // one flit alone, its beats taken at the given edges after beat 0
  task automatic send_timed(stimulus_flit flit, int offset[BEATS]);
    string taken;
    for (int b = 1; b < BEATS; b++)
      flit.gap_before[b] = offset[b] - offset[b - 1] - 1;
    send_alone(flit);
    if (last_flit == null || last_flit.seq != flit.seq) begin
      fail($sformatf("%s: flit %0d not seen at egress", flit.label, flit.seq));
      return;
    end
    taken = "";
    for (int b = 1; b < BEATS; b++)
      taken = {taken, $sformatf(" +%0d", last_flit.beat_edge[b] - last_flit.first_edge)};
    for (int b = 1; b < BEATS; b++)
      if (last_flit.beat_edge[b] - last_flit.first_edge != offset[b])
        fail($sformatf("%s: beats taken at +0%s, not at the offsets asked for", flit.label, taken));
    if (last_contended)
      fail($sformatf("%s: sent alone but counted as contended", flit.label));
    if (verbose)
      $display("%s: beats at +0%s, first beat after %0d cycles, %0d pads", flit.label, taken, last_latency, last_pads);
  endtask

  task automatic check_counters(string when);
    bit [31:0] value;
    bit error;
    repeat (20)
      @(posedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(ADDR_COUNTERS + 16'(4 * i), value, error);
      if (error)
        fail($sformatf("%s: counter %s read got ERROR", when, counter_name(i)));
      else if (value != counts[i])
        fail($sformatf("%s: counter %s reads %0d, expected %0d", when, counter_name(i), value, counts[i]));
    end
  endtask

  task automatic set_credits(int drain, int delay_low, int delay_high);
    drain_percent = drain;
    return_delay_low = delay_low;
    return_delay_high = delay_high;
  endtask

  function automatic real cycles_per_flit(int first, int last);
    if (last >= sof_edges.size() || first >= last)
      return 1.0e9;
    return real'(sof_edges[last] - sof_edges[first]) / real'(last - first);
  endfunction

  task automatic start_up();
    bit [31:0] value;
    bit error;
    int polls;
    while (!(rst_n === 1'b1 && hresetn === 1'b1))
      @(posedge clk);
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value, error);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    if (value[0] !== 1'b1 || error)
      fail("STATUS.core_up never rose after reset");
  endtask

  // Runs

  task automatic run_workload();
    int measured_first;
    int measured_last;
    real rate;
    kept_percent = 100;
    plan_tables(24, 0, 16, 0, 0, -1);
    set_credits(100, 1, 1);
    enable_traffic(1'b1);
    for (int i = 0; i < 300; i++) begin
      case (i % 4)
        0: send(packing_early());
        1: send(packing_late(8, 6, 1'b1, "14 fields in beats 3 and 4"));
        default: send(packing_dense());
      endcase
    end
    wait_drained(6000);
    measured_first = 40;
    measured_last = 280;
    rate = cycles_per_flit(measured_first, measured_last);
    $display("FIGURE cycles_per_flit %0.3f", rate);
    if (measured_last < sof_times.size()) begin
      $display("FIGURE power_window_start_ns %0.3f", sof_times[measured_first]);
      $display("FIGURE power_window_end_ns %0.3f", sof_times[measured_last]);
    end
    if (rate > 7.0)
      fail($sformatf("%0.3f cycles per flit over flits %0d to %0d, above 7", rate, measured_first, measured_last));
    check_counters("after the workload");
  endtask

  task automatic run_latency();
    stimulus_flit flit;
    flit_builder builder;
    kept_percent = 85;
    plan_tables(16, 4, 12, 4, 2, -1);
    set_credits(100, 1, 2);
    enable_traffic(1'b1);
    repeat (40)
      @(posedge clk);

    for (int round = 0; round < 3; round++) begin
      // one field in beat 0, six (and then seven) in the last beats
      builder = new(random, "1 field in beat 0, 6 in beat 4");
      headers(builder, 1, 0);
      builder.skip_to(32);
      headers(builder, 6, 0);
      send_alone(finish_flit(builder));
      builder = new(random, "1 field in beat 0, 7 in beats 3 and 4");
      headers(builder, 1, 0);
      builder.skip_to(30);
      builder.idle_slot();
      headers(builder, 7, 0);
      send_alone(finish_flit(builder));

      // beats 0 to 2 idle
      send_alone(packing_late(8, 6, 1'b0, "beats 0 to 2 idle, 8 and 6 fields"));
      send_alone(packing_late(3, 4, 1'b0, "beats 0 to 2 idle, 3 and 4 fields"));
      send_alone(packing_late(8, 6, 1'b1, "beats 0 to 2 control, 8 and 6 fields"));

      // 7 and 7 split, one idle slot in each beat
      builder = new(random, "7 and 7 split");
      headers(builder, 7, 0);
      builder.idle_slot();
      headers(builder, 7, 0);
      builder.idle_slot();
      send_alone(finish_flit(builder));

      // sectors 0 and 1 idle, four fields in slots 4 to 7, the last owing slot 8, then seven more
      builder = new(random, "sectors 0 and 1 idle, 4 fields, then data and 7 fields");
      if (round == 1)
        builder.empty_sector();
      else
        builder.idle_sector();
      builder.idle_sector();
      headers(builder, 4, 1);
      builder.data();
      headers(builder, 7, 0);
      send_alone(finish_flit(builder));

      send_alone(packing_early());
      send_alone(packing_dense());

      // nothing to move, everything to move
      builder = new(random, "no occupied sector");
      send_alone(finish_flit(builder));
      builder = new(random, "control only");
      fill_rest(builder, 1'b1);
      send_alone(finish_flit(builder));

      // late beats: the deadline sends beat 0 padded
      builder = new(random, "1 field, beats 1 to 4 late");
      headers(builder, 1, 0);
      builder.skip_to(32);
      headers(builder, 2, 0);
      flit = finish_flit(builder);
      for (int b = 1; b < BEATS; b++)
        flit.gap_before[b] = 6 + round * 3;
      send_alone(flit);
      flit = packing_early();
      flit.gap_before[1] = 12;
      send_alone(flit);
      flit = packing_random(random.range(1, 14));
      for (int b = 1; b < BEATS; b++)
        flit.gap_before[b] = random.range(0, 5);
      send_alone(flit);
    end

    // link-layer gaps around a split pair
    for (int round = 0; round < 3; round++) begin
      int offsets[BEATS];

      // five fields and an idle slot, sector 3 idle, no header until beat 4
      builder = new(random, $sformatf("5 fields in beat 0, beats 1 to 3 without a header (style %0d), fields in beat 4", round));
      headers(builder, 5, 0);
      builder.idle_slot();
      builder.idle_sector();
      filler_to(builder, 32, round);
      headers(builder, round == 1 ? 1 : 3 + round, 0);
      offsets = '{0, 1, 3, 4, 8};
      send_timed(finish_flit(builder), offsets);

      // the same gaps with the partner field in beats 1 to 4
      for (int partner_beat = 1; partner_beat < BEATS; partner_beat++) begin
        int first_fields;
        int later_fields;
        first_fields = 2 * random.below(4) + 1;
        later_fields = random.range(1, partner_beat == 4 ? 6 : 14 - first_fields < 8 ? 14 - first_fields : 8);
        offsets[0] = 0;
        for (int b = 1; b < BEATS; b++)
          offsets[b] = offsets[b - 1] + 1 + (b == partner_beat ? random.range(2, 6) : random.below(3));
        send_timed(packing_split(first_fields, partner_beat, later_fields), offsets);
      end

      offsets[0] = 0;
      for (int b = 1; b < BEATS; b++)
        offsets[b] = offsets[b - 1] + 1 + random.range(1, 4);
      send_timed(packing_one_per_beat(), offsets);
    end

    for (int i = 0; i < 30; i++) begin
      flit = packing_random(random.range(0, 14));
      if (random.chance(30))
        for (int b = 1; b < BEATS; b++)
          flit.gap_before[b] = random.range(0, 4);
      send_alone(flit);
    end

    if (uncontended_flits > 0)
      $display("FIGURE first_beat_latency %0d", worst_latency);
    else
      fail("no flit was uncontended");
    $display("FIGURE padded_first_beats %0d", padded_flits);
    check_counters("after the latency run");
  endtask

  task automatic run_random();
    stimulus_flit flit;
    int roll;
    kept_percent = 60;
    plan_tables(20, 8, 12, 6, 4, -1);
    enable_traffic(1'b1);

    // back to back, any packing of up to 14 fields, credits returned at once
    begin
      int first;
      real rate;
      flit_builder builder;
      set_credits(100, 1, 1);
      first = sof_edges.size() + 10;
      for (int i = 0; i < 80; i++) begin
        case (random.below(6))
          0: flit = packing_dense();
          1: flit = packing_one_per_beat();
          2: begin
            builder = new(random, "no occupied sector");
            flit = finish_flit(builder);
          end
          3: flit = packing_split(2 * random.below(4) + 1, random.range(1, 4), random.range(1, 6));
          default: flit = packing_random(random.range(0, 14));
        endcase
        send(flit);
      end
      wait_drained(4000);
      rate = cycles_per_flit(first, first + 60);
      $display("FIGURE mixed_cycles_per_flit %0.3f", rate);
      if (rate > 7.0)
        fail($sformatf("%0.3f cycles per flit over back-to-back mixed packings, above 7", rate));
    end

    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: set_credits(100, 1, 1);
        1: set_credits(60, 1, 6);
        2: set_credits(30, 2, 12);
        default: set_credits(90, 1, 3);
      endcase
      for (int i = 0; i < 150; i++) begin
        roll = random.below(100);
        flit = packing_random(roll < 10 ? random.range(15, 20) : roll < 40 ? 14 : random.range(0, 13));
        for (int b = 0; b < BEATS; b++) begin
          if (random.chance(phase == 3 ? 3 : 15))
            flit.gap_before[b] = random.range(1, 8);
          if (random.chance(4))
            flit.sof_flip[b] = 1'b1;
        end
        send(flit);
      end
      while (rx_queue.size() > 20)
        @(posedge clk);
    end
    wait_drained(20000);
    check_counters("after random traffic");
    if (counts[DROP_ROUTE] == 0 || counts[DROP_PARTITION] == 0 || counts[DROP_MISMATCH] == 0
        || counts[DROP_PERMISSION] == 0 || counts[DROP_OVERFLOW] == 0 || counts[FRAMING] == 0)
      fail("some drop reason or framing error never happened");
  endtask

  // flit N has 8 fields in beat 3 and 6 in beat 4, flit N+1 fills every sector and has 8 fields in beat 0
  function automatic void contention_pair();
    flit_builder builder;
    send(packing_late(8, 6, 1'b1, "8 fields in beat 3, 6 in beat 4"));
    builder = new(random, "every sector occupied, 8 fields in beat 0");
    headers(builder, 8, 15);
    data_slots(builder);
    fill_rest(builder, 1'b1);
    send(finish_flit(builder));
  endfunction

  task automatic run_credits();
    kept_percent = 90;
    plan_tables(16, 2, 12, 2, 2, -1);
    set_credits(100, 1, 1);
    enable_traffic(1'b1);

    // starvation: the block fills and must hold ingress
    for (int i = 0; i < 40; i++)
      send(packing_dense());
    repeat (60)
      @(posedge clk);
    credit_starve = 1'b1;
    repeat (400)
      @(posedge clk);
    if (rx_queue.size() == 0)
      fail("ingress never stopped during credit starvation");
    credit_starve = 1'b0;
    wait_drained(6000);

    // bursts: credits withheld, then returned back to back
    for (int i = 0; i < 60; i++)
      send(i % 2 ? packing_dense() : packing_random(random.range(0, 16)));
    for (int burst = 0; burst < 12; burst++) begin
      credit_starve = 1'b1;
      repeat (random.range(5, 40))
        @(posedge clk);
      credit_starve = 1'b0;
      repeat (random.range(1, 12))
        @(posedge clk);
    end
    wait_drained(6000);

    // the contention pair under several credit patterns
    for (int pattern = 0; pattern < 4; pattern++) begin
      case (pattern)
        0: set_credits(100, 1, 1);
        1: set_credits(50, 1, 1);
        2: set_credits(100, 3, 9);
        default: set_credits(35, 1, 4);
      endcase
      for (int i = 0; i < 10; i++)
        contention_pair();
      wait_drained(6000);
    end
    check_counters("after the credit run");
  endtask

  task automatic run_registers();
    ahb_request_t access;
    ahb_response_t response;
    bit [31:0] value;
    bit [31:0] route_values[int];
    int ids[$];
    int index;

    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_STATUS, 32'h1, "STATUS");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    for (int i = 0; i < COUNTERS; i++)
      expect_read(ADDR_COUNTERS + 16'(4 * i), 32'h0, {counter_name(i), " after reset"});

    // CONTROL bits
    expect_write(ADDR_CONTROL, 32'h1, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL.enable");
    expect_write(ADDR_CONTROL, 32'h3, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL.clear reads 0");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFC, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL unused bits");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFF, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL unused bits");
    expect_write(ADDR_CONTROL, 32'h0, "CONTROL");

    // tables: ends of each bank and of the partition table, every bit
    for (int i = 0; i < 12; i++) begin
      int ends[10];
      ends = '{0, 1, 255, 256, 511, 512, 767, 768, 1022, 1023};
      index = i < 10 ? ends[i] : random.below(ROUTE_ENTRIES);
      value = i % 2 ? random.next() : ~random.next();
      route_values[index] = value;
      ids.push_back(route_write(index, value));
    end
    foreach (ids[i])
      ahb_wait(ids[i], response);
    foreach (route_values[index])
      expect_read(ADDR_ROUTE + 16'(4 * index), route_values[index], $sformatf("route entry %0d", index));
    for (int i = 0; i < 6; i++) begin
      index = i == 0 ? 0 : i == 1 ? 63 : random.below(PARTITION_ENTRIES);
      value = random.next() | 32'hF000_0000;
      ids.push_back(partition_write(index, value));
      expect_read(ADDR_PARTITION + 16'(4 * index), value & 32'h0FFF_FFFF, $sformatf("partition entry %0d", index));
    end

    // overwriting a valid route entry with an invalid one
    value = route_entry(1'b1, -1);
    void'(route_write(1023, value));
    expect_read(ADDR_ROUTE + 16'h0FFC, value, "route entry 1023 valid");
    void'(route_write(1023, value & 32'h7FFF_FFFF));
    expect_read(ADDR_ROUTE + 16'h0FFC, value & 32'h7FFF_FFFF, "route entry 1023 rewritten invalid");
    route_values[1023] = value & 32'h7FFF_FFFF;

    // ERROR: size
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      access = request(1'b0, ADDR_ID, '0);
      access.size = 3'(size);
      expect_error(access, "size");
    end
    access = request(1'b1, ADDR_CONTROL, 32'h1);
    access.size = 3'd1;
    expect_error(access, "size");
    access = request(1'b1, ADDR_ROUTE + 16'h0FFC, 32'hFFFF_FFFF);
    access.size = 3'd0;
    expect_error(access, "size");
    access = request(1'b0, ADDR_PARTITION, '0);
    access.size = 3'd3;
    expect_error(access, "size");

    // ERROR: alignment
    for (int i = 0; i < 7; i++) begin
      bit [15:0] addresses[7];
      addresses = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h0101, 16'h2002, 16'h4001};
      expect_error(request(1'b0, addresses[i], '0), "alignment");
      expect_error(request(1'b1, addresses[i], 32'hFFFF_FFFF), "alignment");
    end

    // ERROR: holes in the map
    for (int i = 0; i < 15; i++) begin
      bit [15:0] holes[15];
      holes = '{16'h000C, 16'h0010, 16'h00FC, 16'h0124, 16'h0128, 16'h0200, 16'h1000, 16'h1FFC,
                16'h2100, 16'h3FFC, 16'h5000, 16'h6000, 16'h8000, 16'hC000, 16'hFFFC};
      expect_error(request(1'b0, holes[i], '0), "unmapped address");
      expect_error(request(1'b1, holes[i], 32'h1), "unmapped address");
    end

    // ERROR: read-only registers
    expect_error(request(1'b1, ADDR_ID, 32'h0), "read-only ID");
    expect_error(request(1'b1, ADDR_STATUS, 32'h0), "read-only STATUS");
    for (int i = 0; i < COUNTERS; i++)
      expect_error(request(1'b1, ADDR_COUNTERS + 16'(4 * i), 32'h5), {"read-only ", counter_name(i)});

    // ERROR: unprivileged writes (reads need no privilege)
    access = request(1'b1, ADDR_CONTROL, 32'h1);
    access.prot = 4'b0001;
    expect_error(access, "unprivileged write");
    access = request(1'b1, ADDR_ROUTE, 32'h1234_5678);
    access.prot = 4'b1101;
    expect_error(access, "unprivileged write");
    access = request(1'b1, ADDR_PARTITION + 16'h00FC, 32'h0);
    access.prot = 4'b0000;
    expect_error(access, "unprivileged write");
    access = request(1'b0, ADDR_ID, '0);
    access.prot = 4'b0000;
    ahb_access(access, response);
    if (response.error || response.rdata != ID_VALUE)
      fail("unprivileged read of ID");

    // IDLE, BUSY and a transfer for another slave get OKAY with no wait state and change nothing
    access = request(1'b1, ADDR_ROUTE, 32'hDEAD_BEEF);
    access.trans = 2'b00;
    ahb_access(access, response);
    access.trans = 2'b01;
    ahb_access(access, response);
    access.trans = 2'b10;
    access.sel = 1'b0;
    ahb_access(access, response);
    access.trans = 2'b11;
    ahb_access(access, response);

    // a transfer held by another slave's wait states is taken once
    access = request(1'b1, ADDR_ROUTE + 16'h0004, 32'h8765_4321);
    access.foreign_wait = 3;
    access.table_write = 1;
    ahb_access(access, response);
    route_values[1] = 32'h8765_4321;

    // bursts are served beat by beat as single transfers
    begin
      int burst_ids[$];
      bit [31:0] burst_values[4];
      for (int i = 0; i < 4; i++) begin
        burst_values[i] = random.next();
        access = request(1'b1, ADDR_ROUTE + 16'h0100 + 16'(4 * i), burst_values[i]);
        access.trans = i == 0 ? 2'b10 : 2'b11;
        access.burst = 3'b011;
        access.table_write = 1;
        burst_ids.push_back(ahb_push(access));
        route_values[64 + i] = burst_values[i];
      end
      for (int i = 0; i < 4; i++) begin
        access = request(1'b0, ADDR_ROUTE + 16'h0100 + 16'(4 * i), '0);
        access.trans = i == 0 ? 2'b10 : 2'b11;
        access.burst = 3'b001;
        burst_ids.push_back(ahb_push(access));
      end
      foreach (burst_ids[i]) begin
        ahb_wait(burst_ids[i], response);
        if (response.error || (i >= 4 && response.rdata != burst_values[i - 4]))
          fail($sformatf("burst beat %0d: %s, read %08h", i, response.error ? "ERROR" : "OKAY", response.rdata));
      end
    end

    // nothing above changed the state
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after refused writes");
    expect_read(ADDR_ROUTE, route_values.exists(0) ? route_values[0] : tables.route_now(0), "route entry 0 after refused writes");
    foreach (route_values[index])
      expect_read(ADDR_ROUTE + 16'(4 * index), route_values[index], $sformatf("route entry %0d after refused writes", index));
    expect_read(ADDR_PARTITION + 16'h00FC, tables.partition_now(63), "partition entry 63 after refused writes");

    // back to back, mixed
    begin
      int pipeline[$];
      ahb_request_t accesses[$];
      for (int i = 0; i < 16; i++) begin
        case (random.below(5))
          0: access = request(1'b0, ADDR_ID, '0);
          1: access = request(1'b0, ADDR_COUNTERS + 16'(4 * random.below(COUNTERS)), '0);
          2: access = request(1'b0, 16'h0124, '0);
          3: access = request(1'b0, ADDR_ROUTE + 16'h0004, '0);
          default: access = request(1'b0, ADDR_STATUS, '0);
        endcase
        accesses.push_back(access);
        pipeline.push_back(ahb_push(access));
      end
      foreach (pipeline[i]) begin
        ahb_wait(pipeline[i], response);
        case (accesses[i].addr)
          ADDR_ID: if (response.error || response.rdata != ID_VALUE) fail("pipelined ID read");
          ADDR_STATUS: if (response.error || response.rdata != 32'h1) fail("pipelined STATUS read");
          16'h0124: if (!response.error) fail("pipelined read of a hole got OKAY");
          ADDR_ROUTE + 16'h0004: if (response.error || response.rdata != 32'h8765_4321) fail("pipelined route read");
          default: if (response.error || response.rdata != 32'h0) fail("pipelined counter read");
        endcase
      end
    end

    // counters under traffic, CONTROL.clear, and a stop in mid-flit
    kept_percent = 60;
    plan_tables(8, 4, 6, 3, 2, -1);
    set_credits(80, 1, 3);
    enable_traffic(1'b1);
    for (int i = 0; i < 30; i++) begin
      stimulus_flit flit;
      flit = packing_random(random.chance(20) ? 16 : random.range(0, 14));
      if (random.chance(20))
        flit.sof_flip[random.below(BEATS)] = 1'b1;
      send(flit);
    end
    wait_drained(6000);
    check_counters("after traffic");
    expect_write(ADDR_CONTROL, 32'h3, "CONTROL.clear");
    foreach (counts[i])
      counts[i] = '0;
    for (int i = 0; i < COUNTERS; i++)
      expect_read(ADDR_COUNTERS + 16'(4 * i), 32'h0, {counter_name(i), " after CONTROL.clear"});
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after clear");

    for (int i = 0; i < 12; i++) begin
      stimulus_flit flit;
      flit = packing_random(random.range(0, 16));
      for (int b = 1; b < BEATS; b++)
        flit.gap_before[b] = 9;
      send(flit);
    end
    while (in_beat != 2)
      @(posedge clk);
    expect_write(ADDR_CONTROL, 32'h0, "CONTROL.enable off");
    begin
      longint start;
      start = cycle;
      while (in_beat != 0 && cycle - start < 200)
        @(posedge clk);
      if (in_beat != 0)
        fail("a flit begun before CONTROL.enable fell was not taken whole");
    end
    repeat (150)
      @(posedge clk);
    enable_traffic(1'b1);
    wait_drained(6000);
    check_counters("after a stop in mid-flit");
  endtask

  // Tables under full traffic: hot entries rewritten while they are looked up

  // Full traffic with writes issued early in the measured window, which is
  // returned in cycles
  task automatic table_phase(int flits, int writes, int kind, int gap, output real cycles, output int measured,
                             output int issued);
    int first;
    int target;
    int ids[$];
    ahb_response_t response;
    int index;
    bit [31:0] value;
    first = sof_edges.size() + flits_pending() + 10;
    for (int i = 0; i < flits; i++)
      send(packing_dense());
    issued = 0;
    while (sof_edges.size() < first)
      @(posedge clk);
    while (issued < writes && sof_edges.size() < first + flits - 50) begin
      if (kind == 1) begin
        index = hot_routes[random.below(hot_routes.size())];
        value = route_entry(random.chance(85), 0);
        ids.push_back(route_write(index, value));
      end else begin
        index = hot_sources[random.below(hot_sources.size())];
        value = partition_entry(1'b1, 0, 8'hFF);
        ids.push_back(partition_write(index, value));
      end
      issued++;
      repeat (gap)
        @(posedge clk);
    end
    target = first + flits - 20;
    while (sof_edges.size() <= target)
      @(posedge clk);
    measured = target - first;
    cycles = real'(sof_edges[target] - sof_edges[first]);
    foreach (ids[i])
      ahb_wait(ids[i], response);
  endtask

  task automatic run_tables();
    real baseline;
    real with_writes;
    real cost;
    int issued;
    int measured;
    string table_name;
    int ids[$];
    ahb_response_t response;
    int index;
    bit [31:0] value;

    kept_percent = 100;
    plan_tables(24, 4, 12, 0, 2, -1);
    // the hot entries, one group, every bank
    for (int bank = 0; bank < 4; bank++)
      hot_routes.push_back(fresh_route(bank));
    hot_sources.push_back(fresh_source());
    hot_sources.push_back(fresh_source());
    foreach (hot_routes[i])
      ids.push_back(route_write(hot_routes[i], route_entry(1'b1, 0)));
    foreach (hot_sources[i]) begin
      source_group[hot_sources[i]] = 0;
      source_permit[hot_sources[i]] = 8'hFF;
      ids.push_back(partition_write(hot_sources[i], partition_entry(1'b1, 0, 8'hFF)));
    end
    foreach (ids[i])
      ahb_wait(ids[i], response);
    foreach (hot_routes[i])
      group_routes[0].push_back(hot_routes[i]);
    foreach (hot_sources[i])
      valid_sources.push_back(hot_sources[i]);
    set_credits(100, 1, 1);
    enable_traffic(1'b1);

    // baseline, then partition writes, then route writes, under full traffic
    hot_percent = 50;
    table_phase(120, 0, 0, 0, baseline, measured, issued);
    baseline = baseline / real'(measured);
    for (int kind = 2; kind >= 1; kind--) begin
      table_phase(120, 20, kind, 25, with_writes, measured, issued);
      cost = (with_writes - baseline * real'(measured)) / real'(issued);
      table_name = kind == 1 ? "route" : "partition";
      $display("FIGURE %s_write_cost_cycles %0.2f", table_name, cost);
      if (issued < 10 || cost > 1.25)
        fail($sformatf("%s writes cost %0.2f cycles each over %0d writes", table_name, cost, issued));
      // reads of the hot entries under the same traffic
      for (int i = 0; i < 4; i++)
        expect_read(ADDR_ROUTE + 16'(4 * hot_routes[i]), tables.route_now(hot_routes[i]), "hot route entry under traffic");
    end
    // every lookup on one bank, so that each route write waits and then takes a cycle
    begin
      int busy_bank[$];
      int saved[$];
      int bank;
      bank = random.below(4);
      for (int i = 0; i < 6; i++)
        busy_bank.push_back(fresh_route(bank));
      foreach (busy_bank[i])
        void'(route_write(busy_bank[i], route_entry(1'b1, 0)));
      ahb_drain();
      saved = hot_routes;
      hot_routes = busy_bank;
      hot_percent = 100;
      table_phase(120, 20, 1, 25, with_writes, measured, issued);
      cost = (with_writes - baseline * real'(measured)) / real'(issued);
      $display("FIGURE busy_bank_route_write_cost_cycles %0.2f", cost);
      if (issued < 10 || cost > 1.25)
        fail($sformatf("route writes to a busy bank cost %0.2f cycles each over %0d writes", cost, issued));
      foreach (busy_bank[i])
        expect_read(ADDR_ROUTE + 16'(4 * busy_bank[i]), tables.route_now(busy_bank[i]), "busy bank route entry");
      hot_routes = saved;
      hot_percent = 50;
    end
    wait_drained(6000);

    // writes to the hot entries while gapped flits split their pairs
    begin
      int write_ids[$];
      hot_percent = 100;
      for (int i = 0; i < 24; i++) begin
        stimulus_flit flit;
        if (i % 3 == 2)
          flit = packing_one_per_beat();
        else
          flit = packing_split(2 * random.below(4) + 1, random.range(1, 4), random.range(1, 6));
        for (int b = 1; b < BEATS; b++)
          flit.gap_before[b] = random.below(5);
        send(flit);
      end
      for (int i = 0; i < 16; i++) begin
        repeat (random.range(5, 30))
          @(posedge clk);
        if (i % 2)
          write_ids.push_back(route_write(hot_routes[random.below(hot_routes.size())], route_entry(random.chance(85), 0)));
        else
          write_ids.push_back(partition_write(hot_sources[random.below(hot_sources.size())], partition_entry(1'b1, 0, 8'hFF)));
      end
      foreach (write_ids[i])
        ahb_wait(write_ids[i], response);
      wait_drained(6000);
      hot_percent = 50;
    end

    // a valid route entry overwritten invalid: later fields must drop
    value = tables.route_now(hot_routes[1]);
    value[31] = 1'b1;
    ahb_access(request(1'b0, ADDR_ROUTE + 16'(4 * hot_routes[1]), '0), response);
    void'(route_write(hot_routes[1], value));
    ahb_drain();
    begin
      int drops_before;
      flit_builder builder;
      drops_before = counts[DROP_ROUTE];
      value[31] = 1'b0;
      ahb_access(request(1'b1, ADDR_ROUTE + 16'(4 * hot_routes[1]), value), response);
      tables.write_route(hot_routes[1], value);
      completed_version = tables.writes;
      builder = new(random, "fields on an entry just made invalid");
      for (int i = 0; i < 4; i++) begin
        slot_t header;
        header = field_header(0);
        header[23:14] = 10'(hot_routes[1]);
        header[13:8] = 6'(hot_sources[0]);
        builder.header(header);
      end
      send(finish_flit(builder));
      wait_drained(2000);
      if (counts[DROP_ROUTE] != drops_before + 4)
        fail("fields on a route entry rewritten invalid were not dropped");
    end

    // every hot entry reads back as last written
    foreach (hot_routes[i])
      expect_read(ADDR_ROUTE + 16'(4 * hot_routes[i]), tables.route_now(hot_routes[i]), "hot route entry");
    foreach (hot_sources[i])
      expect_read(ADDR_PARTITION + 16'(4 * hot_sources[i]), tables.partition_now(hot_sources[i]), "hot partition entry");
    $display("FIGURE table_access_max_waits %0d", ahb_max_waits);
    check_counters("after the table run");
  endtask

  // Core reset alone

  task automatic poll_status(bit level, realtime since, string what);
    bit [31:0] value;
    bit error;
    ahb_response_t response;
    do begin
      ahb_access(request(1'b0, ADDR_STATUS, '0), response);
      if (response.error)
        fail("STATUS read got ERROR");
      if (response.rdata[0] != level && response.start > since + 5.0 * HCLK_PERIOD_NS)
        fail($sformatf("STATUS.core_up still %0d %0.1f ns after %s", !level, response.start - since, what));
    end while (response.rdata[0] != level);
  endtask

  task automatic core_access_errors(string when);
    expect_error(request(1'b0, ADDR_CONTROL, '0), when);
    expect_error(request(1'b1, ADDR_CONTROL, 32'h1), when);
    expect_error(request(1'b0, ADDR_COUNTERS, '0), when);
    expect_error(request(1'b0, ADDR_ROUTE + 16'(4 * group_routes[0][0]), '0), when);
    expect_error(request(1'b1, ADDR_ROUTE + 16'(4 * group_routes[0][0]), 32'h0), when);
    expect_error(request(1'b0, ADDR_PARTITION + 16'(4 * valid_sources[0]), '0), when);
    expect_error(request(1'b1, ADDR_PARTITION + 16'(4 * valid_sources[0]), 32'h0), when);
    expect_read(ADDR_ID, ID_VALUE, when);
  endtask

  task automatic run_core_reset();
    ahb_response_t response;
    int spare;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit error;
    longint beats_before;

    kept_percent = 75;
    plan_tables(16, 4, 10, 3, 2, -1);
    spare = fresh_route(-1);
    old_value = route_entry(1'b1, 1);
    void'(route_write(spare, old_value));
    ahb_drain();
    set_credits(100, 2, 5);
    reset_credit_noise = 1'b1;
    enable_traffic(1'b1);

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 60; i++)
        send(i % 3 == 0 ? packing_dense() : packing_random(random.range(0, 16)));
      repeat (150 + round * 37)
        @(posedge clk);

      // a table write on the crossing as the core goes down
      new_value = ~old_value;
      new_value[31] = 1'b1;
      fork
        begin
          ahb_request_t access;
          access = request(1'b1, ADDR_ROUTE + 16'(4 * spare), new_value);
          access.expectation = EXPECT_ANY;
          ahb_access(access, response);
        end
        begin
          repeat (2 + round)
            @(posedge clk);
          release_credit = 1'b1;
          core_reset_request = 200;
          while (rst_n !== 1'b0)
            @(posedge clk);
          credit_starve = 1'b1;
          beats_before = beats_sent;
        end
      join
      if (response.aborted)
        fail("table write across a core reset got no response");
      poll_status(1'b0, rst_fall_time, "rst_n fell");
      core_access_errors("core in reset");

      // release: the first-cycle credit is the only one until the test lets go
      if (rst_n !== 1'b0)
        fail("core reset ended before the checks in reset were done");
      while (rst_n !== 1'b1)
        @(posedge hclk);
      begin
        ahb_request_t access;
        access = request(1'b0, ADDR_COUNTERS, '0);
        ahb_access(access, response);
        if (!response.error && response.rdata != 0)
          fail("FLITS_IN not cleared by the core reset");
      end
      poll_status(1'b1, rst_rise_time, "rst_n rose");
      expect_read(ADDR_CONTROL, 32'h0, "CONTROL.enable after core reset");
      for (int i = 0; i < COUNTERS; i++)
        expect_read(ADDR_COUNTERS + 16'(4 * i), 32'h0, {counter_name(i), " after core reset"});
      read_register(ADDR_ROUTE + 16'(4 * spare), value, error);
      if (error || (value != old_value && value != new_value))
        fail($sformatf("route entry written across a core reset reads %08h, neither %08h nor %08h", value, old_value, new_value));
      if (!error && value == new_value) begin
        tables.write_route(spare, new_value);
        completed_version = tables.writes;
        old_value = new_value;
      end
      expect_read(ADDR_ROUTE + 16'(4 * group_routes[0][0]), tables.route_now(group_routes[0][0]), "route table kept");
      expect_read(ADDR_PARTITION + 16'(4 * valid_sources[0]), tables.partition_now(valid_sources[0]), "partition table kept");

      enable_traffic(1'b1);
      send(packing_dense());
      send(packing_dense());
      repeat (60)
        @(posedge clk);
      if (beats_sent - beats_before != 1)
        fail($sformatf("%0d beats sent on the one credit given in the first cycle after reset", beats_sent - beats_before));
      credit_starve = 1'b0;
      release_credit = 1'b0;
      wait_drained(4000);
    end

    // back-to-back table reads as the core goes down: each one is answered,
    // with the entry or with ERROR, and the core reset lands at a different
    // point of the crossing in each round
    begin
      int waiting_errors;
      waiting_errors = 0;
      for (int round = 0; round < 8; round++) begin
        int ids[$];
        ahb_request_t access;
        for (int i = 0; i < 4; i++) begin
          access = request(1'b0, ADDR_ROUTE + 16'(4 * group_routes[0][i]), '0);
          access.expectation = EXPECT_ANY;
          ids.push_back(ahb_push(access));
        end
        repeat (2 + round)
          @(posedge hclk);
        core_reset_request = 40;
        foreach (ids[i]) begin
          ahb_wait(ids[i], response);
          if (response.aborted)
            fail($sformatf("table read %0d of round %0d across a core reset got no response", i, round));
          else if (response.error && i > 0)
            waiting_errors++;
          else if (!response.error && response.rdata != tables.route_now(group_routes[0][i]))
            fail($sformatf("table read across a core reset returned %08h", response.rdata));
        end
        while (rst_n !== 1'b1)
          @(posedge clk);
        poll_status(1'b1, rst_rise_time, "rst_n rose");
      end
      if (waiting_errors == 0)
        fail("no queued table read met the core reset");
    end
    enable_traffic(1'b1);

    for (int i = 0; i < 40; i++)
      send(packing_random(random.range(0, 16)));
    wait_drained(6000);
    check_counters("after core resets");
  endtask

  // Fabric reset alone

  task automatic run_fabric_reset();
    ahb_response_t response;
    int targets[$];
    int target;
    int decoy;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit error;
    int normal_waits;
    int id;
    int bank;

    // traffic concentrated on one bank, so a route write there waits
    bank = random.below(4);
    kept_percent = 90;
    plan_tables(6, 2, 10, 0, 2, bank);
    for (int i = 0; i < 4; i++)
      targets.push_back(fresh_route(bank));
    decoy = fresh_route(bank);
    foreach (targets[i])
      void'(route_write(targets[i], route_entry(1'b1, 2)));
    void'(route_write(decoy, 32'h1357_9BDF));
    ahb_drain();
    set_credits(100, 1, 1);
    enable_traffic(1'b1);
    for (int i = 0; i < 120; i++)
      send(packing_dense());
    repeat (100)
      @(posedge clk);

    // wait states of a route access under this traffic
    normal_waits = 0;
    for (int i = 0; i < 6; i++) begin
      ahb_access(request(1'b0, ADDR_ROUTE + 16'(4 * targets[0]), '0), response);
      if (response.waits > normal_waits)
        normal_waits = response.waits;
    end

    for (int round = 0; round < 8; round++) begin
      if (rx_queue.size() < 40)
        for (int i = 0; i < 60; i++)
          send(packing_dense());
      target = targets[round % 4];
      old_value = tables.route_now(target);
      new_value = ~old_value;
      new_value[31] = 1'b1;
      if (round == 7) begin
        // no access in flight
        repeat (5)
          @(posedge hclk);
        fabric_reset_request = 6;
      end else begin
        ahb_request_t access;
        access = request(1'b1, ADDR_ROUTE + 16'(4 * target), new_value);
        access.expectation = EXPECT_ANY;
        id = ahb_push(access);
        while (!data_active)
          @(posedge hclk);
        repeat (round % 5)
          @(posedge hclk);
        decoy_request = request(1'b1, ADDR_ROUTE + 16'(4 * decoy), 32'hFFFF_FFFF);
        decoy_valid = 1'b1;
        fabric_reset_request = 6;
        ahb_wait(id, response);
        if (!response.aborted)
          $display("note: write finished before the fabric reset (round %0d)", round);
      end
      while (hresetn !== 1'b0)
        @(posedge hclk);

      // an access in the first cycle after release
      if (round % 2 == 0)
        id = ahb_push(request(1'b0, ADDR_ROUTE + 16'(4 * targets[(round + 1) % 4]), '0));
      else
        id = ahb_push(request(1'b0, ADDR_ID, '0));
      while (hresetn !== 1'b1)
        @(posedge hclk);
      decoy_valid = 1'b0;
      ahb_wait(id, response);
      if (response.error || response.aborted)
        fail("access in the first cycle after a fabric reset failed");
      else if (round % 2 == 0 && response.rdata != tables.route_now(targets[(round + 1) % 4]))
        fail($sformatf("first access after a fabric reset read %08h", response.rdata));
      else if (round % 2 == 1 && response.rdata != ID_VALUE)
        fail($sformatf("first access after a fabric reset read ID %08h", response.rdata));
      if (response.waits > normal_waits + 24)
        fail($sformatf("first access after a fabric reset took %0d wait states, %0d before", response.waits, normal_waits));

      // the write in flight completed whole or not at all
      read_register(ADDR_ROUTE + 16'(4 * target), value, error);
      if (error || (value != old_value && value != new_value))
        fail($sformatf("route entry written across a fabric reset reads %08h, neither %08h nor %08h", value, old_value, new_value));
      if (!error && value == new_value && value != old_value) begin
        tables.write_route(target, new_value);
        completed_version = tables.writes;
      end
      expect_read(ADDR_ROUTE + 16'(4 * decoy), 32'h1357_9BDF, "entry addressed during the fabric reset");
    end
    $display("FIGURE route_access_waits_under_traffic %0d", normal_waits);
    wait_drained(8000);
    check_counters("after fabric resets");
  endtask

  // Rate of two packings offered back to back

  localparam real RATE_TOLERANCE = 0.01;

  function automatic real edge_rate(longint edges[$], int first, int last);
    if (last >= edges.size() || first >= last)
      return 1.0e9;
    return real'(edges[last] - edges[first]) / real'(last - first);
  endfunction

  function automatic stimulus_flit packing_six_headers();
    flit_builder builder;
    builder = new(random, "6 headers in sectors 0 to 2, sectors 3 to 18 idle");
    headers(builder, 6, 0);
    return finish_flit(builder);
  endfunction

  // 8 headers in beat 0 and 6 in beat 1, the other sectors idle
  function automatic stimulus_flit packing_early_short();
    flit_builder builder;
    builder = new(random, "8 headers in beat 0, 6 in beat 1, sectors 7 to 18 idle");
    headers(builder, 14, 0);
    return finish_flit(builder);
  endfunction

  // sector occupancy: 0 idle, 1 two headers of length 0, 2 control
  typedef int occupancy_t[19];

  function automatic occupancy_t random_occupancy();
    occupancy_t occupancy;
    int fields;
    fields = 0;
    foreach (occupancy[sector]) begin
      if (fields <= 12 && random.chance(35)) begin
        occupancy[sector] = 1;
        fields += 2;
      end else
        occupancy[sector] = random.chance(15) ? 2 : 0;
    end
    return occupancy;
  endfunction

  function automatic stimulus_flit packing_occupancy(occupancy_t occupancy);
    flit_builder builder;
    builder = new(random, "random occupancy");
    foreach (occupancy[sector]) begin
      case (occupancy[sector])
        1: headers(builder, 2, 0);
        2: builder.control_sector();
        default: builder.idle_sector();
      endcase
    end
    return finish_flit(builder);
  endfunction

  // Each pattern is repeated for 32 flits, and the rate is read over the
  // last 20 intervals, an even count for the same reason as below.
  task automatic random_occupancy_rates(int patterns);
    int first;
    int slow;
    real ingress_rate;
    real egress_rate;
    real worst;

    slow = 0;
    worst = 0.0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      occupancy_t occupancy;
      occupancy = random_occupancy();
      first = sof_edges.size();
      for (int i = 0; i < 32; i++)
        send(packing_occupancy(occupancy));
      wait_drained(2000);
      ingress_rate = edge_rate(ingress_sof_edges, first + 11, first + 31);
      egress_rate = edge_rate(sof_edges, first + 11, first + 31);
      if (ingress_rate > worst)
        worst = ingress_rate;
      if (egress_rate > worst)
        worst = egress_rate;
      if (ingress_rate > 7.0 + RATE_TOLERANCE || egress_rate > 7.0 + RATE_TOLERANCE) begin
        slow++;
        $display("packing_rate: pattern %0d at %0.3f in, %0.3f out, sectors %p", pattern, ingress_rate,
                 egress_rate, occupancy);
      end
    end
    $display("FIGURE random_occupancy_worst_cycles_per_flit %0.3f", worst);
    if (slow > 0)
      fail($sformatf("%0d of %0d random occupancy patterns above 7 cycles per flit", slow, patterns));
  endtask

  // We measure from flit 10 to flit 70, an even count of intervals, so that
  // an alternating packing whose two kinds take unequal times still reads
  // its true average. One lost cycle in the window is over the tolerance.
  typedef enum {SIX_HEADERS, LATE_THEN_EARLY, LATE_THEN_EARLY_SHORT, EARLY_SHORT} rate_packing_t;

  task automatic packing_rate_phase(string name, rate_packing_t packing);
    int first;
    int measured_first;
    int measured_last;
    int kept_before;
    real ingress_rate;
    real egress_rate;

    first = sof_edges.size();
    kept_before = counts[FIELDS_KEPT];
    for (int i = 0; i < 72; i++) begin
      case (packing)
        SIX_HEADERS: send(packing_six_headers());
        LATE_THEN_EARLY:
          if (i % 2 == 0)
            send(packing_late(8, 6, 1'b1, "8 fields in beat 3, 6 in beat 4"));
          else
            send(packing_early());
        LATE_THEN_EARLY_SHORT:
          if (i % 2 == 0)
            send(packing_late(8, 6, 1'b0, "8 headers in beat 3, 6 in beat 4, beats 0 to 2 idle"));
          else
            send(packing_early_short());
        EARLY_SHORT: send(packing_early_short());
      endcase
    end
    wait_drained(4000);

    measured_first = first + 10;
    measured_last = first + 70;
    ingress_rate = edge_rate(ingress_sof_edges, measured_first, measured_last);
    egress_rate = edge_rate(sof_edges, measured_first, measured_last);
    $display("FIGURE %s_ingress_cycles_per_flit %0.3f", name, ingress_rate);
    $display("FIGURE %s_egress_cycles_per_flit %0.3f", name, egress_rate);
    if (ingress_rate > 7.0 + RATE_TOLERANCE)
      fail($sformatf("%s: beat 0 taken every %0.3f cycles over flits 10 to 70, above 7", name, ingress_rate));
    if (egress_rate > 7.0 + RATE_TOLERANCE)
      fail($sformatf("%s: beat 0 sent every %0.3f cycles over flits 10 to 70, above 7", name, egress_rate));
    if (counts[FIELDS_KEPT] - kept_before != 72 * (packing == SIX_HEADERS ? 6 : 14))
      fail($sformatf("%s: %0d fields kept, expected all %0d", name, counts[FIELDS_KEPT] - kept_before,
                     72 * (packing == SIX_HEADERS ? 6 : 14)));
  endtask

  task automatic run_packing_rate();
    kept_percent = 100;
    plan_tables(24, 0, 16, 0, 0, -1);
    set_credits(100, 1, 1);
    enable_traffic(1'b1);

    packing_rate_phase("six_headers", SIX_HEADERS);
    packing_rate_phase("late_then_early", LATE_THEN_EARLY);
    packing_rate_phase("late_then_early_short", LATE_THEN_EARLY_SHORT);
    packing_rate_phase("early_short", EARLY_SHORT);
    random_occupancy_rates(60);
    check_counters("after the packing run");
  endtask

  // Padded first beat behind a credit stall

  // one header in sector 0, sectors 1 to 3 idle, one header in each of sectors 4 to 11
  function automatic stimulus_flit packing_lone_header();
    flit_builder builder;
    builder = new(random, "1 header in sector 0, 8 in sectors 4 to 11");
    builder.header(field_header(0));
    builder.idle_slot();
    builder.skip_to(8);
    for (int s = 4; s < 12; s++) begin
      builder.header(field_header(0));
      builder.idle_slot();
    end
    return finish_flit(builder);
  endfunction

  // Each case starts from a core reset with the switch core holding all its
  // credits, so that the two full flits and the first beat of the last one
  // wait inside. The first returned credit is sampled at t0 + delay, where
  // t0 takes beat 0 of the last flit, and its beat 1 comes 250 cycles after
  // t0, so that beat 0 can only leave padded. That beat must be sampled at
  // the edge after the one that samples beat 4 of the flit ahead.
  task automatic run_deadline_wrap();
    stimulus_flit lone;
    int first;
    longint start;
    int credits_in_hand;
    int slip;
    int worst_slip;
    int late_cases;
    string late_list;

    kept_percent = 100;
    plan_tables(24, 0, 16, 0, 0, -1);
    set_credits(100, 1, 1);
    worst_slip = 0;
    late_cases = 0;
    late_list = "";

    for (int delay = 20; delay <= 200; delay++) begin
      // core reset, every credit held
      credit_starve = 1'b1;
      core_reset_request = 40;
      while (rst_n !== 1'b0)
        @(posedge clk);
      while (rst_n !== 1'b1)
        @(posedge clk);
      poll_status(1'b1, rst_rise_time, "rst_n rose");
      enable_traffic(1'b1);

      first = sof_edges.size();
      send(packing_early());
      send(packing_early());
      lone = packing_lone_header();
      lone.gap_before[1] = 249;
      send(lone);

      // credits back at t0 + delay, then one a cycle after each beat
      start = cycle;
      @(negedge clk);
      while (flits_started < 3 && cycle - start < 300)
        @(negedge clk);
      if (flits_started < 3) begin
        fail($sformatf("delay %0d: beat 0 of the third flit not taken with the credits held", delay));
        credit_starve = 1'b0;
        wait_drained(2000);
        continue;
      end
      start = in_flit.first_edge;
      while (cycle < start + delay - 2)
        @(negedge clk);
      credit_starve = 1'b0;
      while (flits_finished < 2)
        @(negedge clk);
      credits_in_hand = credit_count;
      wait_drained(2000);

      if (sof_edges.size() != first + 3) begin
        fail($sformatf("delay %0d: %0d flits out, expected 3", delay, sof_edges.size() - first));
        continue;
      end
      if (credits_in_hand == 0)
        bench_bug($sformatf("delay %0d: no credit in hand after the second flit", delay));
      slip = int'(sof_edges[first + 2] - egress_end_edges[first + 1]) - 1;
      if (verbose)
        $display("delay %0d: first beat %0d cycles after beat 0 taken, %0d pads, %0d after the flit ahead",
                 delay, sof_edges[first + 2] - start, last_pads, slip + 1);
      if (slip != 0) begin
        late_cases++;
        late_list = {late_list, $sformatf(" %0d(+%0d)", delay, slip)};
        $display("deadline_wrap: delay %0d, padded first beat %0d cycles after the flit ahead, not 1",
                 delay, slip + 1);
      end
      if (slip > worst_slip)
        worst_slip = slip;
    end

    $display("FIGURE deadline_wrap_late_cases %0d", late_cases);
    $display("FIGURE deadline_wrap_worst_slip %0d", worst_slip);
    if (late_cases > 0)
      fail($sformatf("padded first beat left late behind the flit ahead for %0d credit delays (delay(+cycles)):%s",
                     late_cases, late_list));
    check_counters("after the deadline sweep");
  endtask

  // Padded first beat behind the last beat of the flit ahead

  // control sectors 0 to 15 and `last` more in beat 4, no field
  function automatic stimulus_flit stall_leader(int last);
    flit_builder builder;
    builder = new(random, $sformatf("control sectors 0 to %0d, no field", 15 + last));
    for (int s = 0; s < 16 + last; s++)
      builder.control_sector();
    return finish_flit(builder);
  endfunction

  // `sectors` control sectors in beat 0, one header in each of sectors 4 to 7
  function automatic stimulus_flit stall_follower(int sectors);
    flit_builder builder;
    builder = new(random, $sformatf("%0d control sectors in beat 0, a header in each of sectors 4 to 7", sectors));
    for (int s = 0; s < sectors; s++)
      builder.control_sector();
    builder.skip_to(8);
    for (int s = 4; s < 8; s++) begin
      builder.header(field_header(0));
      builder.idle_slot();
    end
    return finish_flit(builder);
  endfunction

  // Each case starts from a core reset with the switch core holding all its
  // credits. A flit of control sectors (the leader) is followed at once by a
  // flit (the follower) with 1 to 3 occupied sectors in beat 0 and its beat 1
  // 40 cycles later, so that its first beat can only leave padded. Three or
  // four credits come back as the leader's beat 0 is taken, so the leader's
  // last one or two beats wait inside with the follower's beat 0 behind them;
  // the next credit is sampled at t0 + delay, where t0 takes the follower's
  // beat 0. Some cases make the follower's beat 0 wait for room while its
  // deadline is still ahead. In every case the follower's first beat must be
  // padded and sampled at t0 + 12 or later (check_flit fails an earlier one).
  task automatic run_deadline_stall();
    stimulus_flit follower;
    int first;
    longint start;
    int latency;
    int cases;
    int held_cases;
    int early_cases;
    int earliest;
    string name;
    string early_list;

    kept_percent = 100;
    plan_tables(24, 0, 16, 0, 0, -1);
    set_credits(100, 1, 1);
    cases = 0;
    held_cases = 0;
    early_cases = 0;
    earliest = 1000;
    early_list = "";

    for (int index = 0; index < 234; index++) begin
      int given;
      int last;
      int sectors;
      int delay;
      given = 3 + index / 117;
      last = 1 + (index / 39) % 3;
      sectors = 1 + (index / 13) % 3;
      delay = 2 + index % 13;
      name = $sformatf("%0d/%0d/%0d/%0d", given, last, sectors, delay);

      // core reset, every credit held
      credit_starve = 1'b1;
      core_reset_request = 40;
      while (rst_n !== 1'b0)
        @(posedge clk);
      while (rst_n !== 1'b1)
        @(posedge clk);
      poll_status(1'b1, rst_rise_time, "rst_n rose");
      enable_traffic(1'b1);

      first = sof_edges.size();
      send(stall_leader(last));
      follower = stall_follower(sectors);
      follower.gap_before[1] = 40;
      send(follower);

      // credits for the leader's first beats as its beat 0 is taken
      start = cycle;
      @(negedge clk);
      while (flits_started < 1 && cycle - start < 300)
        @(negedge clk);
      credit_starve = 1'b0;
      repeat (given)
        @(negedge clk);
      credit_starve = 1'b1;
      while (flits_started < 2 && cycle - start < 300)
        @(negedge clk);
      if (flits_started < 2) begin
        fail($sformatf("case %s: the follower's beat 0 not taken", name));
        credit_starve = 1'b0;
        wait_drained(2000);
        continue;
      end

      // the next credit at t0 + delay, then one a cycle after each beat
      start = in_flit.first_edge;
      while (cycle < start + delay - 2)
        @(negedge clk);
      credit_starve = 1'b0;
      wait_drained(2000);

      if (sof_edges.size() != first + 2) begin
        fail($sformatf("case %s: %0d flits out, expected 2", name, sof_edges.size() - first));
        continue;
      end
      cases++;
      if (egress_end_edges[first] >= start)
        held_cases++;
      latency = int'(sof_edges[first + 1] - start);
      if (verbose)
        $display("case %s: leader's last beat at t0 %0s %0d, first beat at t0 + %0d, %0d pads", name,
                 egress_end_edges[first] >= start ? "+" : "-",
                 egress_end_edges[first] >= start ? egress_end_edges[first] - start : start - egress_end_edges[first],
                 latency, last_pads);
      if (last_pads == 0)
        fail($sformatf("case %s: first beat not padded, at t0 + %0d", name, latency));
      if (latency < earliest)
        earliest = latency;
      if (latency < LATENCY_BOUND) begin
        early_cases++;
        early_list = {early_list, $sformatf(" %s(t0+%0d)", name, latency)};
      end
    end

    $display("FIGURE deadline_stall_cases %0d", cases);
    $display("FIGURE deadline_stall_held_cases %0d", held_cases);
    $display("FIGURE deadline_stall_early_cases %0d", early_cases);
    $display("FIGURE deadline_stall_earliest_first_beat %0d", earliest);
    if (cases != 234)
      fail($sformatf("%0d of 234 cases ran to the end", cases));
    if (held_cases == 0)
      fail("no case held the leader's last beat past t0");
    if (early_cases > 0)
      fail($sformatf("padded first beat sampled before t0 + %0d in %0d cases (credits/last/sectors/delay):%s",
                     LATENCY_BOUND, early_cases, early_list));
    check_counters("after the stall sweep");
  endtask

  // Main

  initial begin
    errors = 0;
    cycle = 0;
    hcycle = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_data = '0;
    rx_sector_kind = '0;
    rx_flit_seq = '0;
    tx_credit = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
    foreign_wait = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    driver_active = 1'b0;
    driver_beat = 0;
    driver_gap = 0;
    driver_offering = 1'b0;
    in_flit = null;
    last_flit = null;
    in_beat = 0;
    flits_started = 0;
    flits_finished = 0;
    last_progress = 0;
    traffic_enable_model = 1'b0;
    core_reset_seen = 1'b0;
    rst_sampled = 1'b0;
    rst_previous_low = 1'b0;
    out_beat = 0;
    out_seq = '0;
    out_first_edge = 0;
    version_floor = 0;
    completed_version = 0;
    worst_latency = 0;
    uncontended_flits = 0;
    padded_flits = 0;
    checked_flits = 0;
    beats_sent = 0;
    credit_count = 0;
    switch_buffer = 0;
    credit_starve = 1'b0;
    drain_percent = 100;
    return_delay_low = 1;
    return_delay_high = 1;
    reset_credit_noise = 1'b0;
    release_credit = 1'b0;
    core_reset_request = 0;
    core_reset_remaining = 40;
    rst_fall_time = 0.0;
    rst_rise_time = 0.0;
    core_access_busy = 0;
    core_access_end = -1.0e9;
    ahb_next_id = 0;
    addr_active = 1'b0;
    data_active = 1'b0;
    data_waits = 0;
    error_first = 1'b0;
    data_start = 0.0;
    idle_count = 0;
    foreign_hold = 0;
    fabric_reset_seen = 1'b0;
    hreset_sampled = 1'b0;
    hreset_previous_low = 1'b0;
    fabric_reset_request = 0;
    fabric_reset_remaining = 16;
    decoy_valid = 1'b0;
    ahb_max_waits = 0;
    kept_percent = 100;
    hot_percent = 0;
    flit_seq = 0;
    watchdog_limit = 1000;
    in_flit_time = 0.0;
    in_flit_version = 0;
    foreach (counts[i])
      counts[i] = '0;
    foreach (route_taken[i])
      route_taken[i] = 1'b0;
    foreach (source_taken[i])
      source_taken[i] = 1'b0;
    foreach (source_group[i])
      source_group[i] = 0;
    foreach (source_permit[i])
      source_permit[i] = 8'hFF;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random = new(64'(seed) ^ 64'(test_name.len()) << 32);
    flit_seq = random.below(1024);
    tables = new();

    begin
      string message;
      message = crc_self_test();
      if (message != "")
        fail({"CRC model: ", message});
    end

    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "credits": run_credits();
      "tables": run_tables();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers": run_registers();
      "packing_rate": run_packing_rate();
      "deadline_wrap": run_deadline_wrap();
      "deadline_stall": run_deadline_stall();
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE flits_checked %0d", checked_flits);
    if (bench_bugs > 0)
      fail($sformatf("%0d testbench errors", bench_bugs));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Global watchdog
  initial begin
    realtime limit;
    limit = 400000.0;
    #(limit);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
