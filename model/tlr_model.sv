// Reference model of the rewrite engine, used by the testbench as its scoreboard
package tlr_model_pkg;

  localparam int BEATS = 5;
  localparam int SECTORS = 20;
  localparam int PARSED_SECTORS = 19;
  localparam int PARSED_SLOTS = 38;
  localparam int SLOTS = 40;
  localparam int LOOKED_UP_FIELDS = 14;
  localparam int ROUTE_ENTRIES = 1024;
  localparam int PARTITION_ENTRIES = 64;
  localparam int CREDITS = 8;

  localparam bit [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam bit [31:0] ID_VALUE = 32'h544C_5201;

  // register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_COUNTERS = 16'h0100;
  localparam bit [15:0] ADDR_PARTITION = 16'h2000;
  localparam bit [15:0] ADDR_ROUTE = 16'h4000;

  // counters, in register order
  localparam int COUNTERS = 9;
  localparam int FLITS_IN = 0;
  localparam int FLITS_OUT = 1;
  localparam int FIELDS_KEPT = 2;
  localparam int DROP_ROUTE = 3;
  localparam int DROP_PARTITION = 4;
  localparam int DROP_MISMATCH = 5;
  localparam int DROP_PERMISSION = 6;
  localparam int DROP_OVERFLOW = 7;
  localparam int FRAMING = 8;

  typedef bit [1023:0] beat_t;
  typedef bit [127:0] slot_t;
  typedef bit [31:0] counter_array_t[COUNTERS];

  typedef enum int {
    SLOT_UNPARSED,
    SLOT_IDLE,
    SLOT_HEADER,
    SLOT_DATA
  } slot_role_e;

  function automatic string counter_name(int index);
    case (index)
      FLITS_IN: return "FLITS_IN";
      FLITS_OUT: return "FLITS_OUT";
      FIELDS_KEPT: return "FIELDS_KEPT";
      DROP_ROUTE: return "DROP_ROUTE";
      DROP_PARTITION: return "DROP_PARTITION";
      DROP_MISMATCH: return "DROP_MISMATCH";
      DROP_PERMISSION: return "DROP_PERMISSION";
      DROP_OVERFLOW: return "DROP_OVERFLOW";
      default: return "FRAMING";
    endcase
  endfunction

  // CRC-32, one message bit at a time, highest power first
  function automatic bit [31:0] crc_shift(bit [31:0] remainder, bit message_bit);
    bit feedback;
    feedback = remainder[31] ^ message_bit;
    remainder = remainder << 1;
    if (feedback)
      remainder = remainder ^ CRC_POLYNOMIAL;
    return remainder;
  endfunction

  // Remainder of M(x) x^32 over the five beats, with the CRC field taken as zero
  function automatic bit [31:0] flit_crc(beat_t beat[BEATS]);
    bit [31:0] remainder;
    bit message_bit;
    remainder = '0;
    for (int b = 0; b < BEATS; b++) begin
      for (int i = 1023; i >= 0; i--) begin
        message_bit = beat[b][i];
        if (b == BEATS - 1 && i >= 992)
          message_bit = 1'b0;
        remainder = crc_shift(remainder, message_bit);
      end
    end
    return remainder;
  endfunction

  function automatic bit [31:0] bytes_crc(byte unsigned message[$]);
    bit [31:0] remainder;
    remainder = '0;
    foreach (message[n])
      for (int i = 7; i >= 0; i--)
        remainder = crc_shift(remainder, message[n][i]);
    return remainder;
  endfunction

  // Known answers: x^32 and x^33 reduce to the polynomial and its double, and
  // the CRC-32/CKSUM check value of "123456789" is 0x765E7680 after its final
  // inversion.
  function automatic string crc_self_test();
    beat_t beat[BEATS];
    byte unsigned check[$];
    bit [31:0] value;
    foreach (beat[b])
      beat[b] = '0;
    beat[4][0] = 1'b1;
    value = flit_crc(beat);
    if (value != CRC_POLYNOMIAL)
      return $sformatf("x^32 gives %08h", value);
    beat[4][0] = 1'b0;
    beat[4][1] = 1'b1;
    value = flit_crc(beat);
    if (value != (CRC_POLYNOMIAL << 1))
      return $sformatf("x^33 gives %08h", value);
    beat[4][1] = 1'b0;
    beat[4][1000] = 1'b1;
    value = flit_crc(beat);
    if (value != 32'h0)
      return "the CRC field is not ignored";
    for (int c = 0; c < 9; c++)
      check.push_back(8'h31 + 8'(c));
    value = bytes_crc(check);
    if (~value != 32'h765E_7680)
      return $sformatf("check string gives %08h", ~value);
    return "";
  endfunction

  // Table contents with their history, so that a field can be matched
  // against any version that was current while it was looked up. Version k
  // is the state after the first k writes.
  class table_store;
    bit route_known[ROUTE_ENTRIES];
    bit partition_known[PARTITION_ENTRIES];
    int route_version[ROUTE_ENTRIES][$];
    bit [31:0] route_value[ROUTE_ENTRIES][$];
    int partition_version[PARTITION_ENTRIES][$];
    bit [27:0] partition_value[PARTITION_ENTRIES][$];
    int writes;

    function new();
      writes = 0;
      foreach (route_known[i])
        route_known[i] = 1'b0;
      foreach (partition_known[i])
        partition_known[i] = 1'b0;
    endfunction

    function void write_route(int index, bit [31:0] value);
      writes++;
      route_known[index] = 1'b1;
      route_version[index].push_back(writes);
      route_value[index].push_back(value);
    endfunction

    function void write_partition(int index, bit [31:0] value);
      writes++;
      partition_known[index] = 1'b1;
      partition_version[index].push_back(writes);
      partition_value[index].push_back(value[27:0]);
    endfunction

    function bit route_at(int index, int version, output bit [31:0] value);
      bit found;
      found = 1'b0;
      value = '0;
      foreach (route_version[index][n])
        if (route_version[index][n] <= version) begin
          value = route_value[index][n];
          found = 1'b1;
        end
      return found;
    endfunction

    function bit partition_at(int index, int version, output bit [27:0] value);
      bit found;
      found = 1'b0;
      value = '0;
      foreach (partition_version[index][n])
        if (partition_version[index][n] <= version) begin
          value = partition_value[index][n];
          found = 1'b1;
        end
      return found;
    endfunction

    function bit [31:0] route_now(int index);
      bit [31:0] value;
      void'(route_at(index, writes, value));
      return value;
    endfunction

    function bit [31:0] partition_now(int index);
      bit [27:0] value;
      void'(partition_at(index, writes, value));
      return {4'h0, value};
    endfunction

    // versions in (low, high] at which either entry changed
    function void change_points(int route_index, int partition_index, int low, int high, ref int points[$]);
      points.delete();
      points.push_back(low);
      foreach (route_version[route_index][n])
        if (route_version[route_index][n] > low && route_version[route_index][n] <= high)
          points.push_back(route_version[route_index][n]);
      foreach (partition_version[partition_index][n])
        if (partition_version[partition_index][n] > low && partition_version[partition_index][n] <= high)
          points.push_back(partition_version[partition_index][n]);
      points.sort();
    endfunction
  endclass

  // Keeps or drops one field and returns the counter it goes to
  function automatic int field_outcome(slot_t header, bit [31:0] route, bit [27:0] partition, output slot_t rewritten);
    bit [2:0] type_bits;
    type_bits = header[2:0];
    rewritten = '0;
    if (!route[31])
      return DROP_ROUTE;
    if (!partition[27])
      return DROP_PARTITION;
    if (route[20:15] != partition[26:21])
      return DROP_MISMATCH;
    if (!partition[type_bits])
      return DROP_PERMISSION;
    rewritten = header;
    rewritten[23:14] = route[9:0];
    rewritten[39:35] = route[14:10];
    rewritten[34:24] = header[34:24] + partition[20:10];
    return FIELDS_KEPT;
  endfunction

  class field_info;
    int header_slot;
    int data_slots[$];
    int number;
    bit overflow;
    slot_t header;

    function bit [3:0] field_type();
      return header[3:0];
    endfunction

    function int source();
      return int'(header[13:8]);
    endfunction

    function int accelerator();
      return int'(header[23:14]);
    endfunction
  endclass

  // One flit as taken at ingress, with its parse
  class input_flit;
    beat_t beat[BEATS];
    bit [7:0] kind[BEATS];
    bit [9:0] seq;
    slot_role_e role[SLOTS];
    int slot_field[SLOTS];
    field_info fields[$];
    bit occupied[SECTORS];
    int occupied_sectors[$];

    // timing, filled in by the testbench
    longint first_edge;
    longint beat_edge[BEATS];
    bit contended;

    function slot_t slot(int n);
      return beat[n / 8][128 * (n % 8) +: 128];
    endfunction

    function bit [1:0] sector_kind(int s);
      return kind[s / 4][2 * (s % 4) +: 2];
    endfunction

    function bit [255:0] sector_data(int s);
      return beat[s / 4][256 * (s % 4) +: 256];
    endfunction

    function void parse();
      int owed;
      int current;
      bit all_idle;
      int n;
      slot_t value;
      field_info field;

      owed = 0;
      current = -1;
      fields.delete();
      occupied_sectors.delete();
      foreach (role[i]) begin
        role[i] = SLOT_UNPARSED;
        slot_field[i] = -1;
      end
      foreach (occupied[i])
        occupied[i] = 1'b0;

      for (int s = 0; s < PARSED_SECTORS; s++) begin
        if (sector_kind(s) != 2'd1) begin
          occupied[s] = sector_kind(s) != 2'd0;
          if (occupied[s])
            occupied_sectors.push_back(s);
          continue;
        end
        all_idle = 1'b1;
        for (int j = 0; j < 2; j++) begin
          n = 2 * s + j;
          value = slot(n);
          if (owed > 0) begin
            role[n] = SLOT_DATA;
            slot_field[n] = current;
            fields[current].data_slots.push_back(n);
            owed--;
            all_idle = 1'b0;
          end else if (value[3:0] == 4'd0) begin
            role[n] = SLOT_IDLE;
          end else begin
            field = new();
            field.header_slot = n;
            field.number = fields.size();
            field.overflow = fields.size() >= LOOKED_UP_FIELDS;
            field.header = value;
            fields.push_back(field);
            current = field.number;
            role[n] = SLOT_HEADER;
            slot_field[n] = current;
            owed = int'(value[7:4]);
            all_idle = 1'b0;
          end
        end
        occupied[s] = !all_idle;
        if (occupied[s])
          occupied_sectors.push_back(s);
      end
    endfunction

    function int first_beat_unoccupied();
      int count;
      count = 0;
      for (int s = 0; s < 4; s++)
        if (!occupied[s])
          count++;
      return count;
    endfunction

    function int overflow_fields();
      return fields.size() > LOOKED_UP_FIELDS ? fields.size() - LOOKED_UP_FIELDS : 0;
    endfunction

    function string describe();
      string text;
      text = $sformatf("seq %0d, %0d fields, %0d occupied sectors, kinds", seq, fields.size(), occupied_sectors.size());
      for (int s = 0; s < SECTORS; s++)
        text = {text, $sformatf(" %0d", sector_kind(s))};
      return text;
    endfunction
  endclass

  // Expected output flit for a given pad count and per-field results
  function automatic void compose_output(input_flit flit, int pads, int outcome[$], slot_t rewritten[$],
                                         output beat_t beat[BEATS], output bit [7:0] kind[BEATS]);
    int position;
    int source_sector;
    bit [255:0] sector;
    slot_t value;
    int n;
    int field;

    foreach (beat[b]) begin
      beat[b] = '0;
      kind[b] = '0;
    end

    foreach (flit.occupied_sectors[rank]) begin
      source_sector = flit.occupied_sectors[rank];
      position = pads + rank;
      sector = flit.sector_data(source_sector);
      if (flit.sector_kind(source_sector) == 2'd1) begin
        for (int j = 0; j < 2; j++) begin
          n = 2 * source_sector + j;
          value = flit.slot(n);
          field = flit.slot_field[n];
          if (field >= 0) begin
            if (flit.fields[field].overflow || outcome[field] != FIELDS_KEPT)
              value = '0;
            else if (flit.role[n] == SLOT_HEADER)
              value = rewritten[field];
          end
          sector[128 * j +: 128] = value;
        end
      end
      beat[position / 4][256 * (position % 4) +: 256] = sector;
      kind[position / 4][2 * (position % 4) +: 2] = flit.sector_kind(source_sector);
    end

    // trailer in place, then the CRC over the whole output flit
    beat[4][1023:768] = flit.beat[4][1023:768];
    kind[4][7:6] = flit.kind[4][7:6];
    beat[4][1023:992] = '0;
    beat[4][1023:992] = flit_crc(beat);
  endfunction

  // Matches one output flit against its input flit. Each field takes the
  // earliest table version that explains what came out, from the later of
  // version_floor and version_low up to version_high. The floor then moves up
  // to it, so that versions never go backwards in lookup order. Returns an
  // empty string on a match, or the first difference.
  function automatic string check_output(input_flit flit, table_store tables, beat_t observed[BEATS],
                                         bit [7:0] observed_kind[BEATS], int version_low, int version_high,
                                         ref int version_floor, ref counter_array_t counts, output int pads);
    int outcome[$];
    slot_t rewritten[$];
    int points[$];
    bit [31:0] route;
    bit [27:0] partition;
    slot_t candidate;
    slot_t observed_slot;
    int result;
    int chosen;
    int start;
    int position[SECTORS];
    bit matched;
    beat_t expected[BEATS];
    bit [7:0] expected_kind[BEATS];
    string report;
    bit [255:0] expected_sector;
    bit [255:0] observed_sector;
    int source_sector;
    field_info field;

    // pads: the kind-0 sectors that lead output beat 0
    pads = 0;
    if (flit.occupied_sectors.size() > 0) begin
      while (pads < 4 && observed_kind[0][2 * pads +: 2] == 2'd0)
        pads++;
      if (pads > flit.first_beat_unoccupied())
        return $sformatf("%0d pad sectors in output beat 0, but input beat 0 gave up only %0d (%s)",
                         pads, flit.first_beat_unoccupied(), flit.describe());
    end

    foreach (position[s])
      position[s] = -1;
    foreach (flit.occupied_sectors[r])
      position[flit.occupied_sectors[r]] = pads + r;

    // each looked-up field against the table versions it could have seen
    report = "";
    foreach (flit.fields[f]) begin
      field = flit.fields[f];
      outcome.push_back(DROP_OVERFLOW);
      rewritten.push_back('0);
      if (field.overflow)
        continue;
      start = version_floor > version_low ? version_floor : version_low;
      if (start > version_high)
        start = version_high;
      if (!tables.route_known[field.accelerator()] || !tables.partition_known[field.source()])
        return $sformatf("testbench: field %0d looks up an entry never written (route %0d, partition %0d)",
                         f, field.accelerator(), field.source());
      tables.change_points(field.accelerator(), field.source(), start, version_high, points);
      matched = 1'b0;
      chosen = start;
      foreach (points[i]) begin
        void'(tables.route_at(field.accelerator(), points[i], route));
        void'(tables.partition_at(field.source(), points[i], partition));
        result = field_outcome(field.header, route, partition, candidate);
        matched = 1'b1;
        // header slot
        source_sector = field.header_slot / 2;
        observed_slot = observed[position[source_sector] / 4][256 * (position[source_sector] % 4)
                                 + 128 * (field.header_slot % 2) +: 128];
        if (observed_slot != (result == FIELDS_KEPT ? candidate : slot_t'(0)))
          matched = 1'b0;
        // data slots
        foreach (field.data_slots[d]) begin
          source_sector = field.data_slots[d] / 2;
          observed_slot = observed[position[source_sector] / 4][256 * (position[source_sector] % 4)
                                   + 128 * (field.data_slots[d] % 2) +: 128];
          if (observed_slot != (result == FIELDS_KEPT ? flit.slot(field.data_slots[d]) : slot_t'(0)))
            matched = 1'b0;
        end
        if (matched) begin
          chosen = points[i];
          outcome[f] = result;
          rewritten[f] = candidate;
          break;
        end
      end
      if (!matched) begin
        void'(tables.route_at(field.accelerator(), start, route));
        void'(tables.partition_at(field.source(), start, partition));
        result = field_outcome(field.header, route, partition, candidate);
        outcome[f] = result;
        rewritten[f] = candidate;
        if (report == "")
          report = $sformatf("field %0d (slot %0d, route %0d = %08h, partition %0d = %07h) matches no table version in %0d..%0d; expected %s %032h",
                             f, field.header_slot, field.accelerator(), route, field.source(), partition,
                             start, version_high, result == FIELDS_KEPT ? "kept" : counter_name(result), candidate);
      end
      version_floor = chosen;
    end

    compose_output(flit, pads, outcome, rewritten, expected, expected_kind);

    // whole flit, sector by sector, then the CRC
    for (int o = 0; o < SECTORS; o++) begin
      expected_sector = expected[o / 4][256 * (o % 4) +: 256];
      observed_sector = observed[o / 4][256 * (o % 4) +: 256];
      if (o == SECTORS - 1) begin
        expected_sector[255:224] = '0;
        observed_sector[255:224] = '0;
      end
      if (expected_kind[o / 4][2 * (o % 4) +: 2] != observed_kind[o / 4][2 * (o % 4) +: 2])
        return $sformatf("output sector %0d: kind %0d, expected %0d (pads %0d; %s)", o,
                         observed_kind[o / 4][2 * (o % 4) +: 2], expected_kind[o / 4][2 * (o % 4) +: 2], pads, flit.describe());
      if (expected_sector != observed_sector)
        return $sformatf("output sector %0d: data %064h, expected %064h (pads %0d; %s)%s", o, observed_sector,
                         expected_sector, pads, flit.describe(), report == "" ? "" : {"; ", report});
    end
    if (report != "")
      return report;
    if (observed[4][1023:992] != expected[4][1023:992])
      return $sformatf("CRC %08h, expected %08h (%s)", observed[4][1023:992], expected[4][1023:992], flit.describe());

    foreach (outcome[f])
      counts[outcome[f]]++;
    return "";
  endfunction

endpackage
