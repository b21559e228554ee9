`timescale 1ns/1ps

interface mae_array_tb_clocks (
  input logic clk,
  input logic apb_clk
);
endinterface

import mae_model_pkg::*;

class mae_array_bench;
  virtual mae_array_tb_clocks port;
  string test_name;
  int seed;
  real clk_period;
  real apb_period;
  real run_limit_ns = 200000.0;
  longint cycle = 0;

  reference_model model;
  random_source content;
  random_source traffic;

  function new(virtual mae_array_tb_clocks clocks);
    port = clocks;
    model = new();
    content = new(64'd1);
    traffic = new(64'd2);
    foreach (is_populated[i]) is_populated[i] = 1'b0;
  endfunction

  function void configure(string name, int seed_value, real clk_ns, real apb_ns);
    test_name = name;
    seed = seed_value;
    clk_period = clk_ns;
    apb_period = apb_ns;
    content = new(64'(seed) * 64'd7919 + 64'd17);
    traffic = new(64'(seed) * 64'd104729 + 64'd5);
  endfunction

  // ERRORS AND END OF RUN
  int error_count = 0;
  bit run_over = 1'b0;

  function void finish_run();
    if (run_over) return;
    run_over = 1'b1;
    $display("%0d packets delivered, %0d of them with more than one allowed outcome", delivered_overall, ambiguous_packets);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function void fail(string message);
    if (run_over) return;
    error_count++;
    $display("ERROR %0.2f ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 20) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  task watchdog();
    forever begin
      #1000;
      if ($realtime > run_limit_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, run_limit_ns));
        finish_run();
      end
    end
  endtask

  // SCOREBOARD STATE
  typedef struct {
    vector_t data;
    int epoch_low;
    longint accept_cycle;
    int number;
    logic [7:0] sequence_number;
  } packet_t;

  packet_t in_flight[$];
  vector_t source[$];
  int accepted_total = 0;
  logic [7:0] next_number = 8'd0;
  int departed_total = 0;
  longint lookups_done = 0;
  longint misses_done = 0;
  bit counters_exact = 1'b1;
  int delivered_overall = 0;
  int ambiguous_packets = 0;
  longint last_accept_cycle = 0;
  longint last_departure_cycle = 0;
  longint departed_lookups = 0;
  int watched_number = -1;
  realtime watched_departure = 0.0;

  // Outcomes of the packets that core resets dropped; none of them may leave the deparser later
  vector_t dropped[$];
  bit dropped_folds[logic [63:0]];

  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit enable_known_off = 1'b1;
  bit departure_forbidden = 1'b0;

  // PARSER AND DEPARSER DRIVERS
  // The module copies prs_valid, prs_data and dps_ready to the ports after each drive().
  logic prs_valid = 1'b0;
  logic [255:0] prs_data = '0;
  logic dps_ready = 1'b1;
  logic prs_ready = 1'b0;
  logic dps_valid = 1'b0;
  logic [255:0] dps_data = '0;
  int parser_idle_percent = 0;
  int deparser_ready_percent = 100;
  bit deparser_stall = 1'b0;
  bit parser_taken = 1'b0;

  // Directed packets leave the parser at set cycles, ahead of the source queue
  vector_t timed_data[$];
  longint timed_cycle[$];
  bit timed_strict = 1'b0;

  function void drive();
    if (parser_taken) begin
      prs_valid = 1'b0;
      parser_taken = 1'b0;
    end
    if (!prs_valid && timed_cycle.size() > 0 && cycle >= timed_cycle[0]) begin
      if (cycle != timed_cycle[0]) fail($sformatf("stimulus fault: directed packet due in cycle %0d sent in %0d", timed_cycle[0], cycle));
      prs_data = timed_data.pop_front();
      void'(timed_cycle.pop_front());
      prs_valid = 1'b1;
    end else if (!prs_valid && source.size() > 0 && !traffic.percent(parser_idle_percent)) begin
      prs_data = source.pop_front();
      prs_valid = 1'b1;
    end else if (!prs_valid) begin
      prs_data = traffic.vector();
    end
    dps_ready = !deparser_stall && traffic.percent(deparser_ready_percent);
  endfunction

  // PORT MONITOR
  bit dps_stalled = 1'b0;
  vector_t dps_held;

  function int oldest_epoch();
    if (in_flight.size() > 0) return in_flight[0].epoch_low;
    return model.settled;
  endfunction

  function void accept_packet();
    packet_t packet;
    packet.data = prs_data;
    packet.epoch_low = model.settled;
    packet.accept_cycle = cycle;
    packet.number = accepted_total;
    packet.sequence_number = next_number;
    next_number = next_sequence(next_number);
    in_flight.push_back(packet);
    accepted_total++;
    parser_taken = 1'b1;
    last_accept_cycle = cycle;
    if (enable_known_off) fail("parser transfer while CTRL.enable is 0");
    if (in_flight.size() > IN_FLIGHT_LIMIT) begin
      fail($sformatf("%0d packets accepted and not delivered, above the reorder window", in_flight.size()));
    end
  endfunction

  function void depart_packet();
    packet_t packet;
    vector_t results[$];
    int lookups;
    int misses;
    bit certain;
    bit matched;
    string problem;
    if (in_flight.size() == 0) begin
      fail($sformatf("packet delivered with none in flight: %h", dps_data));
      return;
    end
    packet = in_flight.pop_front();
    if (packet.number == watched_number) watched_departure = $realtime;
    model.evaluate(packet.data, packet.epoch_low, model.started, results, lookups, misses, certain, problem);
    if (problem != "") fail({"stimulus fault: ", problem});
    matched = 1'b0;
    foreach (results[i]) begin
      if (results[i] == dps_data) matched = 1'b1;
    end
    if (!matched) begin
      fail($sformatf("packet %0d (sequence %0d) accepted in cycle %0d: got %h expected %h (%0d outcomes allowed), input %h",
                     packet.number, packet.sequence_number, packet.accept_cycle, dps_data, results[0], results.size(),
                     packet.data));
    end
    if (certain) begin
      lookups_done += lookups;
      misses_done += misses;
    end else begin
      counters_exact = 1'b0;
    end
    if (results.size() > 1) ambiguous_packets++;
    delivered_overall++;
    departed_lookups += lookups;
    departed_total++;
    last_departure_cycle = cycle;
    model.prune(oldest_epoch());
  endfunction

  function void drop_packet(packet_t packet);
    vector_t results[$];
    int lookups;
    int misses;
    bit certain;
    string problem;
    model.evaluate(packet.data, packet.epoch_low, model.started, results, lookups, misses, certain, problem);
    foreach (results[i]) begin
      dropped.push_back(results[i]);
      dropped_folds[fold(results[i])] = 1'b1;
    end
  endfunction

  function logic [63:0] fold(vector_t data);
    return data[63:0] ^ data[127:64] ^ data[191:128] ^ data[255:192];
  endfunction

  function bit was_dropped(vector_t data);
    if (!dropped_folds.exists(fold(data))) return 1'b0;
    foreach (dropped[i]) begin
      if (dropped[i] == data) return 1'b1;
    end
    return 1'b0;
  endfunction

  function void sample_clk(logic prs_ready_now, logic dps_valid_now, logic [255:0] dps_data_now);
    bit stale;
    prs_ready = prs_ready_now;
    dps_valid = dps_valid_now;
    dps_data = dps_data_now;
    if (!rst_n) begin
      if (core_reset_seen && (prs_ready !== 1'b0 || dps_valid !== 1'b0)) begin
        fail($sformatf("prs_ready %b dps_valid %b while rst_n is low", prs_ready, dps_valid));
      end
      dps_stalled = 1'b0;
    end else if (core_reset_seen) begin
      if (enable_known_off && prs_ready) fail("prs_ready high while CTRL.enable is 0");
      if (timed_strict && prs_valid && !prs_ready) fail("stimulus fault: a directed packet waited at the parser port");
      if (prs_valid && prs_ready) accept_packet();
      if (dps_stalled && (dps_valid !== 1'b1 || dps_data !== dps_held)) begin
        fail("dps_valid or dps_data changed while the deparser stalled");
      end
      if (dps_valid && departure_forbidden) fail("packet delivered while CTRL.repeat is set");

      // A dropped vector is reported once and kept off the scoreboard, which stays in step
      stale = dps_valid === 1'b1 && was_dropped(dps_data);
      if (stale && !dps_stalled) fail($sformatf("vector of a packet dropped by a core reset on the deparser port: %h", dps_data));
      if (dps_valid && dps_ready && !stale) depart_packet();
      dps_stalled = dps_valid && !dps_ready;
      dps_held = dps_data;
      if (in_flight.size() > 0 && !deparser_stall && !departure_forbidden
          && cycle - last_departure_cycle > 20000 && cycle - last_accept_cycle > 20000) begin
        fail($sformatf("no packet delivered for 20000 cycles with %0d in flight", in_flight.size()));
        last_departure_cycle = cycle;
      end
    end
    cycle++;
  endfunction

  // APB MASTER
  int apb_done_count = 0;
  logic [31:0] apb_done_data = '0;
  bit apb_done_error = 1'b0;
  realtime apb_done_time = 0.0;
  realtime apb_free_time = -1.0;
  bit apb_abort = 1'b0;
  int apb_reset_edges = 0;

  function void sample_apb(logic apb_psel, logic apb_penable, logic apb_pwrite, logic apb_pready,
                           logic apb_pslverr, logic [31:0] apb_prdata);
    // The outputs are registered, so the first edge inside an APB reset may still show the old pready.
    if (!apb_rst_n) begin
      if (apb_reset_edges > 0 && apb_pready !== 1'b0) fail("apb_pready high during the APB reset");
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_rst_n && apb_reset_seen) begin
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1) fail("apb_pslverr without apb_pready");
      if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== 32'h0) begin
        fail($sformatf("apb_prdata %h outside the completing phase of a read", apb_prdata));
      end
      if (apb_psel && apb_penable && apb_pready) begin
        apb_done_count++;
        apb_done_data = apb_prdata;
        apb_done_error = apb_pslverr;
        apb_done_time = $realtime;
      end
    end
  endfunction

  // One access at a time: the module's APB master runs the posted request while the caller waits.
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_write = 1'b0;
  int request_id = 0;
  realtime access_start_time = 0.0;
  int access_cycles = 0;
  realtime apb_release_time = 0.0;
  int complete_id = 0;
  logic [31:0] result_data = '0;
  bit result_error = 1'b0;
  bit result_aborted = 1'b0;

  task apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                  output logic [31:0] read_data, output bit error, output bit aborted);
    request_write = write;
    request_address = address;
    request_data = data;
    request_id++;
    wait (complete_id == request_id);
    read_data = result_data;
    error = result_error;
    aborted = result_aborted;
    // Cycles from the setup edge to the completing edge; 1 is a zero-wait access.
    if (!aborted) begin
      access_cycles = $rtoi((apb_done_time - access_start_time) / apb_period);
      if (access_cycles > 8) begin
        fail($sformatf("APB %s of %h took %0d apb_clk cycles", write ? "write" : "read", address, access_cycles));
      end
      if (!write && !is_core_register(decode(address)) || !write && decode(address) == REGISTER_CMD && error == 1'b0) begin
        if (access_cycles != 1 && access_start_time > apb_release_time + 3.0 * apb_period) begin
          fail($sformatf("APB read of %h took %0d apb_clk cycles, expected zero wait states", address, access_cycles));
        end
      end
    end
  endtask

  task apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, read_data, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("APB write %h to %h: PSLVERR %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, error, expect_error));
    end
  endtask

  task apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  // RESET CONTROL
  // The module applies rst_n and apb_rst_n from these levels on each reset_change event.
  event reset_change;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic prs_ready_now = 1'b0;
  logic dps_valid_now = 1'b0;

  function void observe(logic prs_ready_value, logic dps_valid_value);
    bit prs_ready_rose;
    bit dps_valid_rose;
    prs_ready_rose = prs_ready_value === 1'b1 && prs_ready_now !== 1'b1;
    dps_valid_rose = dps_valid_value === 1'b1 && dps_valid_now !== 1'b1;
    prs_ready_now = prs_ready_value;
    dps_valid_now = dps_valid_value;
    if (!core_reset_seen) return;
    if (!rst_n && (prs_ready_rose || dps_valid_rose)) begin
      fail($sformatf("prs_ready %b dps_valid %b while rst_n is low", prs_ready_value, dps_valid_value));
    end else if (enable_known_off && prs_ready_rose) begin
      fail("prs_ready rose while CTRL.enable is 0");
    end
  endfunction

  task assert_core_reset();
    rst_n = 1'b0;
    -> reset_change;
    foreach (in_flight[i]) drop_packet(in_flight[i]);
    in_flight.delete();
    model.core_reset();
    enable_known_off = 1'b1;
    departure_forbidden = 1'b0;
    accepted_total = 0;
    next_number = 8'd0;
    departed_total = 0;
    lookups_done = 0;
    misses_done = 0;
    counters_exact = 1'b1;
    dps_stalled = 1'b0;
    #0.1;
    if (core_reset_seen && (prs_ready_now !== 1'b0 || dps_valid_now !== 1'b0)) begin
      fail($sformatf("prs_ready %b dps_valid %b not low at once after rst_n fell", prs_ready_now, dps_valid_now));
    end
    core_reset_seen = 1'b1;
  endtask

  function void release_core_reset();
    if (core_reset_seen && (prs_ready_now !== 1'b0 || dps_valid_now !== 1'b0)) begin
      fail($sformatf("prs_ready %b dps_valid %b as rst_n rises", prs_ready_now, dps_valid_now));
    end
    rst_n = 1'b1;
    -> reset_change;
  endfunction

  // SHORT CORE RESETS
  // Each change of rst_n keeps this far from the edges of both clocks, in clk periods, less 1 ps for rounding
  real edge_margin = 0.1;

  function real edge_distance(realtime moment, realtime origin, real spacing);
    real phase;
    phase = (moment - origin) - spacing * $floor((moment - origin) / spacing);
    return phase < spacing - phase ? phase : spacing - phase;
  endfunction

  // Holds rst_n low from `start` to `start + width` clk periods after a falling clk edge, taking the
  // first such edge where neither change comes near an apb_clk edge. With `flowing` set, the parser
  // must be offering and a vector must wait on the deparser port when rst_n falls.
  task pulse_core_reset(real start, real width, bit flowing);
    realtime apb_edge;
    realtime clk_edge;
    realtime fall;
    realtime rise;
    real margin;
    int edges;
    int lost;
    bit found;
    margin = edge_margin * clk_period - 0.001;

    // assert_core_reset checks the ports 0.1 ns after the fall, which must still be inside the pulse
    if (width * clk_period < 0.2) fail("stimulus fault: core reset pulse below 0.2 ns");

    // Cycle away from apb_clk edges
    @(negedge port.apb_clk);
    apb_edge = $realtime;
    found = 1'b0;
    for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
      @(negedge port.clk);
      clk_edge = $realtime;
      fall = clk_edge + start * clk_period;
      rise = fall + width * clk_period;
      #(start * clk_period);
      found = (!flowing || (dps_valid_now === 1'b1 && prs_valid)) && edge_distance(fall, apb_edge, apb_period / 2.0) > margin
              && edge_distance(rise, apb_edge, apb_period / 2.0) > margin;
    end
    if (!found) fail("stimulus fault: no cycle for a core reset pulse");
    if (edge_distance(fall, clk_edge, clk_period / 2.0) < margin || edge_distance(rise, clk_edge, clk_period / 2.0) < margin) begin
      fail($sformatf("stimulus fault: core reset pulse %0.2f + %0.2f periods changes at a clk edge", start, width));
    end
    edges = 0;
    for (int k = 0; real'(k) + 0.5 < start + width; k++) begin
      if (real'(k) + 0.5 > start) edges++;
    end

    // Pulse
    lost = in_flight.size();
    assert_core_reset();
    #(rise - $realtime);
    release_core_reset();
    $display("core reset from %0.2f to %0.2f ns, %0d rising clk edges inside, %0d packets in flight dropped",
             fall, rise, edges, lost);
  endtask

  function void assert_apb_reset();
    apb_rst_n = 1'b0;
    -> reset_change;
    apb_abort = 1'b1;
    apb_reset_seen = 1'b1;
  endfunction

  // Release the APB reset on a falling edge, where an access may start at once.
  task release_apb_reset();
    @(negedge port.apb_clk);
    apb_rst_n = 1'b1;
    -> reset_change;
    apb_free_time = $realtime;
    apb_release_time = $realtime;
  endtask

  task wait_apb(int cycles);
    repeat (cycles) @(negedge port.apb_clk);
  endtask

  task wait_clk(int cycles);
    repeat (cycles) @(negedge port.clk);
  endtask

  task wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[0] == 1'b0 && status[1] == 1'b0) break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS stays %h after reset", status));
        break;
      end
    end
  endtask

  task start_run();
    prs_valid = 1'b0;
    prs_data = '0;
    dps_ready = 1'b1;
    #0.1;
    assert_core_reset();
    assert_apb_reset();
    wait_apb(6);
    release_apb_reset();
    @(negedge port.clk);
    #0.2;
    release_core_reset();
    wait_core_ready();
  endtask

  // REGISTER HELPERS
  task write_ctrl(logic [31:0] value);
    if (value[0]) enable_known_off = 1'b0;
    apb_write(ADDR_CTRL, value);
    if (!value[0]) enable_known_off = 1'b1;
  endtask

  task stage_bucket(bucket_t value);
    for (int w = 0; w < 8; w++) begin
      apb_write(ADDR_STAGE + 16'(4 * w), value[32 * w +: 32]);
    end
  endtask

  task write_bucket(int index, bucket_t value);
    stage_bucket(value);
    model.begin_bucket(index, value);
    apb_write(ADDR_CMD, bucket_command(OP_BUCKET_WRITE, index));
    model.settle();
  endtask

  task read_bucket(int index, output bucket_t value);
    logic [31:0] word;
    apb_write(ADDR_CMD, bucket_command(OP_BUCKET_READ, index));
    for (int w = 0; w < 8; w++) begin
      apb_read(ADDR_STAGE + 16'(4 * w), word);
      value[32 * w +: 32] = word;
    end
  endtask

  task check_bucket(int index, bucket_t expected, string what);
    bucket_t value;
    read_bucket(index, value);
    if (value !== expected) begin
      fail($sformatf("%s: bank %0d bucket %0d reads %h, expected %h", what, index / BUCKETS_PER_BANK,
                     index % BUCKETS_PER_BANK, value, expected));
    end
  endtask

  // Layouts the stimulus is built for; they outlive a core reset that clears the design's copy.
  entry_t layouts[PROFILES][LOOKUPS];

  // Upper bits of STAGE1, and of STAGE0 for a count, are junk that the design must ignore.
  task write_profile_field(int profile, int field, entry_t value);
    logic [31:0] junk;
    junk = 32'(content.next());
    if (field == COUNT_FIELD) begin
      apb_write(ADDR_STAGE, {junk[31:3], value[2:0]});
    end else begin
      apb_write(ADDR_STAGE, value[31:0]);
      apb_write(ADDR_STAGE + 16'h4, {junk[7:0], value[55:32]});
    end
    if (field < LOOKUPS) layouts[profile][field] = value;
    model.begin_profile(profile, field, value);
    apb_write(ADDR_CMD, profile_command(OP_PROFILE_WRITE, profile, field));
    model.settle();
  endtask

  task check_profile_field(int profile, int field, entry_t expected);
    logic [31:0] word;
    apb_write(ADDR_CMD, profile_command(OP_PROFILE_READ, profile, field));
    for (int w = 0; w < 8; w++) begin
      apb_read(ADDR_STAGE + 16'(4 * w), word);
      if (field == COUNT_FIELD && w == 0) begin
        if (word !== {29'h0, expected[2:0]}) fail($sformatf("profile %0d count reads %h", profile, word));
      end else if (field != COUNT_FIELD && w < 2) begin
        if (word !== stage_word(expected, w)) begin
          fail($sformatf("profile %0d entry %0d word %0d reads %h, expected %h", profile, field, w, word,
                         stage_word(expected, w)));
        end
      end else if (word !== 32'h0) begin
        fail($sformatf("profile %0d field %0d read leaves STAGE%0d = %h", profile, field, w, word));
      end
    end
  endtask

  task load_profile(int profile, entry_t entries[LOOKUPS], int count, bit count_first = 1'b0);
    if (count_first) write_profile_field(profile, COUNT_FIELD, entry_t'(count));
    for (int k = 0; k < LOOKUPS; k++) begin
      write_profile_field(profile, k, entries[k]);
    end
    if (!count_first) write_profile_field(profile, COUNT_FIELD, entry_t'(count));
  endtask

  // Reads back every field of every profile; the full staged word is checked on a few.
  task check_all_profiles();
    logic [31:0] word;
    entry_t expected;
    for (int p = 0; p < PROFILES; p++) begin
      for (int f = 0; f < PROFILE_FIELDS; f++) begin
        expected = model.profile_field[p][f];
        if ((p + f) % 7 == 0) begin
          check_profile_field(p, f, expected);
        end else begin
          apb_write(ADDR_CMD, profile_command(OP_PROFILE_READ, p, f));
          apb_read(ADDR_STAGE, word);
          if (word !== stage_word(f == COUNT_FIELD ? entry_t'(expected[2:0]) : expected, 0)) begin
            fail($sformatf("profile %0d field %0d word 0 reads %h, expected %h", p, f, word, stage_word(expected, 0)));
          end
          if (f != COUNT_FIELD) begin
            apb_read(ADDR_STAGE + 16'h4, word);
            if (word !== stage_word(expected, 1)) begin
              fail($sformatf("profile %0d field %0d word 1 reads %h, expected %h", p, f, word, stage_word(expected, 1)));
            end
          end
        end
      end
    end
  endtask

  task check_counters(string what);
    logic [31:0] value;
    wait_clk(40);
    apb_expect(ADDR_PKT_COUNT, 32'(departed_total), {what, " PKT_COUNT"});
    if (counters_exact) begin
      apb_expect(ADDR_LOOKUP_COUNT, 32'(lookups_done), {what, " LOOKUP_COUNT"});
      apb_expect(ADDR_MISS_COUNT, 32'(misses_done), {what, " MISS_COUNT"});
    end else begin
      apb_read(ADDR_LOOKUP_COUNT, value);
      if (longint'(value) < lookups_done) fail($sformatf("%s LOOKUP_COUNT %0d below %0d", what, value, lookups_done));
    end
  endtask

  // TABLE POPULATION
  // Every lookup the bench sends lands in a bucket it has written, because netlist
  // runs start the bank SRAMs from random contents.
  typedef struct {
    tag_t tag;
    int index;
  } table_entry_t;

  table_entry_t entries[$];
  int populated[$];
  bit is_populated[BUCKETS];

  function void refresh_entries();
    table_entry_t item;
    bucket_t word;
    entries.delete();
    foreach (populated[i]) begin
      word = model.bucket[populated[i]];
      for (int way = 0; way < 2; way++) begin
        item.tag = way_tag(word, way);
        item.index = populated[i];
        if (item.tag[63:56] != 8'h00) entries.push_back(item);
      end
    end
  endfunction

  function void mark_populated(int index);
    if (!is_populated[index]) begin
      is_populated[index] = 1'b1;
      populated.push_back(index);
    end
  endfunction

  function tag_t random_tag(logic [7:0] table_id, int index);
    tag_t tag;
    tag = content.next();
    tag[63:56] = table_id;
    return steer_tag(tag, index);
  endfunction

  // Picks a fresh bucket in a bank; avoid_bit5 keeps bucket bit 5 clear for a paired table.
  function int fresh_bucket(int bank, bit avoid_bit5);
    int index;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      index = bank * BUCKETS_PER_BANK + content.below(BUCKETS_PER_BANK);
      if (avoid_bit5) index = index & ~32;
      if (!is_populated[index] && !model.bucket_written[index]) return index;
    end
    return -1;
  endfunction

  // Actions of the marked table carry profile 6 in the byte that a byte-0 merge lands on.
  logic [7:0] marked_table = 8'h00;

  // Keys of this table agree with profile byte0_profile in key byte 6, for a lookup keyed on byte 0.
  logic [7:0] byte0_table = 8'h00;
  logic [2:0] byte0_profile = 3'd0;

  task populate(logic [7:0] tables[$], int per_bank, bit avoid_bit5);
    bucket_t word;
    tag_t tags[2];
    action_t actions[2];
    int index;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int n = 0; n < per_bank; n++) begin
        index = fresh_bucket(bank, avoid_bit5);
        for (int way = 0; way < 2; way++) begin
          tags[way] = random_tag(tables[content.below(tables.size())], index);
          if (byte0_table != 8'h00 && tags[way][63:56] == byte0_table) begin
            tags[way][50:48] = byte0_profile;
            tags[way] = steer_tag(tags[way], index);
          end
          actions[way] = content.next();
          if (marked_table != 8'h00 && tags[way][63:56] == marked_table) actions[way][34:32] = 3'd6;
        end
        word = make_bucket(tags[0], actions[0], tags[1], actions[1]);
        write_bucket(index, word);
        mark_populated(index);
      end
    end
    refresh_entries();
  endtask

  // A bucket that holds every bit of the old one and differs in each 32-bit word, so that it
  // is a valid rewrite even for an SRAM model that ORs writes, and a mixed commit shows.
  function bucket_t grown_bucket(bucket_t old);
    bucket_t word;
    tag_t tag;
    int position;
    word = old;
    for (int way = 0; way < 2; way++) begin
      tag = way_tag(word, way);
      for (int half = 0; half < 2; half++) begin
        for (int attempt = 0; attempt < 64; attempt++) begin
          position = half == 0 ? content.below(21) : 32 + content.below(13);
          if (tag[position] == 1'b0 && tag[position + 11] == 1'b0) begin
            tag = tag | neutral_pair(position);
            break;
          end
        end
      end
      word[128 * way +: 64] = tag;
      for (int w = 2; w < 4; w++) begin
        for (int attempt = 0; attempt < 64; attempt++) begin
          position = content.below(32);
          if (word[128 * way + 32 * w + position] == 1'b0) begin
            word[128 * way + 32 * w + position] = 1'b1;
            break;
          end
        end
      end
    end
    return word;
  endfunction

  // PROFILE LAYOUTS
  // Lookup k keys on bytes 4+7k to 10+7k and merges back over its own key, so every
  // lookup can be steered to any bucket and later keys never see merged bytes.
  function entry_t region_entry(int k, logic [7:0] table_id, bit shuffle, int merge_offset, logic [7:0] mask);
    int offsets[KEY_BYTES];
    int other;
    int swap;
    for (int j = 0; j < KEY_BYTES; j++) begin
      offsets[j] = 4 + 7 * k + j;
    end
    if (shuffle) begin
      for (int j = KEY_BYTES - 1; j > 0; j--) begin
        other = content.below(j + 1);
        swap = offsets[j];
        offsets[j] = offsets[other];
        offsets[other] = swap;
      end
    end
    return make_entry(offsets, table_id, merge_offset, mask);
  endfunction

  function entry_t workload_entry(int k, logic [7:0] table_id);
    return region_entry(k, table_id, 1'b1, 4 + 7 * k, 8'h7F);
  endfunction

  // Each profile takes the four regions in its own order, so key offsets vary between profiles.
  task load_workload_profile(int profile, logic [7:0] tables[LOOKUPS], int count);
    entry_t layout[LOOKUPS];
    int regions[LOOKUPS];
    int other;
    int swap;
    regions = '{0, 1, 2, 3};
    for (int k = LOOKUPS - 1; k > 0; k--) begin
      other = content.below(k + 1);
      swap = regions[k];
      regions[k] = regions[other];
      regions[other] = swap;
    end
    for (int k = 0; k < LOOKUPS; k++) begin
      layout[k] = workload_entry(regions[k], tables[k]);
    end
    load_profile(profile, layout, count);
  endtask

  // PACKET GENERATION
  int focus_index = -1;

  function int pick_bucket(int bank);
    int candidates[$];
    foreach (populated[i]) begin
      if (bank < 0 || populated[i] / BUCKETS_PER_BANK == bank) candidates.push_back(populated[i]);
    end
    if (candidates.size() == 0) return -1;
    return candidates[content.below(candidates.size())];
  endfunction

  function int pick_entry(logic [7:0] table_id, int bank);
    int candidates[$];
    int focused[$];
    foreach (entries[i]) begin
      if (entries[i].tag[63:56] == table_id && (bank < 0 || entries[i].index / BUCKETS_PER_BANK == bank)) begin
        candidates.push_back(i);
        if (entries[i].index == focus_index) focused.push_back(i);
      end
    end
    if (focused.size() > 0 && content.percent(50)) return focused[content.below(focused.size())];
    if (candidates.size() == 0) return -1;
    return candidates[content.below(candidates.size())];
  endfunction

  // Builds a packet for a profile whose first `steered` lookups all land in written buckets,
  // hitting an entry with the given chance where the key bytes are still free to choose.
  function bit make_packet(int profile, int steered, int hit_percent, int bank, output vector_t packet);
    vector_t original;
    vector_t current;
    entry_t value;
    tag_t tag;
    action_t action;
    bit fixed[VECTOR_BYTES];
    bit claimed[VECTOR_BYTES];
    logic [7:0] wanted[VECTOR_BYTES];
    logic [7:0] mask;
    bit byte0_open;
    bit ok;
    bit feasible;
    bit done;
    int choice;
    int target;
    int position;
    int first;
    int second;
    for (int attempt = 0; attempt < 40; attempt++) begin
      original = content.vector();
      original[2:0] = profile[2:0];
      current = original;
      foreach (fixed[i]) fixed[i] = 1'b0;
      fixed[0] = 1'b1;
      byte0_open = 1'b1;
      ok = 1'b1;
      for (int k = 0; k < steered && ok; k++) begin
        value = layouts[profile][k];
        done = 1'b0;
        if (content.percent(hit_percent)) begin
          choice = pick_entry(table_of(value), bank);
          if (choice >= 0) begin
            feasible = 1'b1;
            foreach (claimed[i]) claimed[i] = 1'b0;
            for (int j = 0; j < KEY_BYTES; j++) begin
              position = key_offset(value, j);
              if (position == 0 && byte0_open && !claimed[0] && entries[choice].tag[8 * j +: 3] == profile[2:0]) begin
                claimed[0] = 1'b1;
                wanted[0] = entries[choice].tag[8 * j +: 8];
              end else if (fixed[position]) begin
                if (vector_byte(current, position) != entries[choice].tag[8 * j +: 8]) feasible = 1'b0;
              end else if (claimed[position]) begin
                if (wanted[position] != entries[choice].tag[8 * j +: 8]) feasible = 1'b0;
              end else begin
                claimed[position] = 1'b1;
                wanted[position] = entries[choice].tag[8 * j +: 8];
              end
            end
            if (feasible) begin
              foreach (claimed[i]) begin
                if (claimed[i]) begin
                  original[8 * i +: 8] = wanted[i];
                  current[8 * i +: 8] = wanted[i];
                end
              end
              done = 1'b1;
            end
          end
        end
        if (!done) begin
          first = key_offset(value, 0);
          second = key_offset(value, 1);
          tag = extract_tag(current, value);
          if (first != second && !fixed[first] && !fixed[second]) begin
            target = pick_bucket(bank);
            tag = steer_tag(tag, target);
            original[8 * first +: 8] = tag[7:0];
            current[8 * first +: 8] = tag[7:0];
            original[8 * second +: 8] = tag[15:8];
            current[8 * second +: 8] = tag[15:8];
          end else if (!is_populated[bucket_index(tag)]) begin
            ok = 1'b0;
          end
        end
        for (int j = 0; j < KEY_BYTES; j++) begin
          fixed[key_offset(value, j)] = 1'b1;
          if (key_offset(value, j) == 0) byte0_open = 1'b0;
        end
        tag = extract_tag(current, value);
        if (!is_populated[bucket_index(tag)]) ok = 1'b0;
        if (ok && compare(model.bucket[bucket_index(tag)], tag, action)) begin
          current = merge(current, value, action);
          mask = mask_of(value);
          for (int i = 0; i < 8; i++) begin
            if (mask[i]) fixed[(merge_offset_of(value) + i) % VECTOR_BYTES] = 1'b1;
            if (mask[i] && (merge_offset_of(value) + i) % VECTOR_BYTES == 0) byte0_open = 1'b0;
          end
        end
      end
      if (ok) begin
        packet = original;
        return 1'b1;
      end
    end
    packet = original;
    return 1'b0;
  endfunction

  task push_packets(int count, int profiles[$], int hit_percent, int bank, int steered = LOOKUPS);
    vector_t packet;
    int profile;
    for (int n = 0; n < count; n++) begin
      profile = profiles[content.below(profiles.size())];
      if (!make_packet(profile, steered, hit_percent, bank, packet)) begin
        fail($sformatf("stimulus fault: no steerable packet for profile %0d", profile));
      end
      source.push_back(packet);
    end
  endtask

  // Keeps the parser source topped up while `feeding` is set.
  bit feeding = 1'b0;
  int feed_profiles[$];
  int feed_hit_percent = 90;

  task feeder();
    while (feeding) begin
      if (source.size() < 16) push_packets(16, feed_profiles, feed_hit_percent, -1);
      @(negedge port.clk);
    end
  endtask

  task wait_drain(int limit_cycles);
    longint start;
    start = cycle;
    while (source.size() > 0 || prs_valid || in_flight.size() > 0) begin
      @(negedge port.clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d packets still in flight after %0d cycles", in_flight.size(), limit_cycles));
        break;
      end
    end
  endtask

  task wait_departed(int total, int limit_cycles);
    longint start;
    start = cycle;
    while (departed_total < total) begin
      @(negedge port.clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("only %0d of %0d packets delivered after %0d cycles", departed_total, total, limit_cycles));
        break;
      end
    end
  endtask

  // COMMON SETUP
  logic [7:0] base_tables[LOOKUPS] = '{8'h11, 8'h22, 8'h33, 8'h44};

  task standard_setup(int per_bank, bit avoid_bit5);
    logic [7:0] tables[$];
    tables = '{8'h11, 8'h22, 8'h33, 8'h44};
    start_run();
    populate(tables, per_bank, avoid_bit5);
    load_workload_profile(1, base_tables, 4);
    write_ctrl(CTRL_ENABLE);
  endtask

  // WORKLOAD
  task run_workload();
    logic [7:0] tables_b[LOOKUPS];
    longint window_start;
    longint window_end;
    longint lookups_start;
    longint lookups_end;
    logic [31:0] counter_start;
    logic [31:0] counter_end;
    longint counter_cycle_start;
    longint counter_cycle_end;
    longint rate;
    run_limit_ns = 60000.0;
    standard_setup(4, 1'b0);
    tables_b = '{8'h33, 8'h44, 8'h11, 8'h22};
    load_workload_profile(2, tables_b, 4);
    feed_profiles = '{1, 2};
    feed_hit_percent = 90;
    feeding = 1'b1;
    fork
      feeder();
    join_none

    wait_departed(300, 20000);
    window_start = cycle;
    lookups_start = departed_lookups;
    apb_read(ADDR_LOOKUP_COUNT, counter_start);
    counter_cycle_start = cycle;
    wait_clk(4000);
    apb_read(ADDR_LOOKUP_COUNT, counter_end);
    counter_cycle_end = cycle;
    window_end = cycle;
    lookups_end = departed_lookups;
    rate = (lookups_end - lookups_start) * 1000 / (window_end - window_start);
    $display("FIGURE lookups_per_kcycle %0d", rate);
    $display("LOOKUP_COUNT gives %0d lookups per 1000 cycles over the same window",
             longint'(counter_end - counter_start) * 1000 / (counter_cycle_end - counter_cycle_start));

    feeding = 1'b0;
    wait_drain(20000);
    check_counters("after workload");
  endtask

  // POWER VIRUS
  // Tile t holds only packets of class t, and every lookup of class c lands in bank c, so with
  // a round-robin dispatch the eight tiles address eight different banks in every cycle. Merges
  // all write bytes 24 to 31 with complementary actions, so each one toggles 64 vector bits.
  task run_virus();
    logic [7:0] tables[LOOKUPS];
    entry_t layout[LOOKUPS];
    action_t actions[LOOKUPS];
    int offsets[KEY_BYTES];
    vector_t base;
    vector_t packets[TILES];
    vector_t vector;
    tag_t tag;
    logic [10:0] wanted;
    logic [10:0] seen;
    int index;
    logic [31:0] lookups_start;
    logic [31:0] lookups_end;
    logic [31:0] retries_start;
    logic [31:0] retries_end;
    longint cycle_start;
    longint cycle_end;
    real reads_per_cycle;
    real retries_per_cycle;
    run_limit_ns = 60000.0;
    start_run();
    tables = '{8'h5A, 8'hA5, 8'h3C, 8'hC3};
    for (int k = 0; k < LOOKUPS; k++) begin
      actions[k] = k % 2 == 0 ? 64'h55AA_55AA_55AA_55AA : 64'hAA55_AA55_AA55_AA55;
    end

    for (int i = 0; i < VECTOR_BYTES; i++) begin
      base[8 * i +: 8] = i % 2 == 0 ? 8'h55 : 8'hAA;
    end
    for (int i = 24; i < VECTOR_BYTES; i++) begin
      base[8 * i +: 8] = 8'h33;
    end

    // Key byte 0 of lookup k sits in byte 1+k and steers the bank; the rest are fixed patterns.
    for (int k = 0; k < LOOKUPS; k++) begin
      offsets[0] = 1 + k;
      for (int j = 1; j < KEY_BYTES; j++) begin
        offsets[j] = k < 3 ? 4 + 6 * k + j : 3 + 2 * j;
      end
      layout[k] = make_entry(offsets, tables[k], 24, 8'hFF);
    end
    load_profile(5, layout, 4);

    for (int c = 0; c < TILES; c++) begin
      vector = base;
      for (int k = 0; k < LOOKUPS; k++) begin
        vector[8 * (1 + k) +: 8] = 8'h00;
        seen = hash(extract_tag(vector, layout[k]));
        wanted = {seen[10:8], 5'(4 * k + c % 4), 3'(c)};
        vector[8 * (1 + k) +: 8] = seen[7:0] ^ wanted[7:0];
      end
      packets[c] = vector;
      for (int k = 0; k < LOOKUPS; k++) begin
        tag = extract_tag(vector, layout[k]);
        index = bucket_index(tag);
        if (index / BUCKETS_PER_BANK != c) fail("stimulus fault: virus key left its bank");
        if (k % 2 == 0) begin
          write_bucket(index, make_bucket(tag, actions[k], ~tag, ~actions[k]));
        end else begin
          write_bucket(index, make_bucket(~tag, ~actions[k], tag, actions[k]));
        end
        mark_populated(index);
      end
      if (model.repeat_passes(vector, 1) != model.repeat_passes(vector, 3)) begin
        fail("stimulus fault: virus packet result depends on the number of passes");
      end
    end

    write_ctrl(CTRL_ENABLE | CTRL_REPEAT);
    departure_forbidden = 1'b1;
    counters_exact = 1'b0;
    for (int n = 0; n < THREADS; n++) begin
      source.push_back(packets[n % TILES]);
    end
    for (int wait_cycles = 0; accepted_total < THREADS; wait_cycles++) begin
      @(negedge port.clk);
      if (wait_cycles > 5000) begin
        fail($sformatf("only %0d of %0d threads filled", accepted_total, THREADS));
        break;
      end
    end
    wait_clk(300);

    // Bank reads are the lookups that won their bank (LOOKUP_COUNT); retries read nothing.
    apb_read(ADDR_LOOKUP_COUNT, lookups_start);
    apb_read(ADDR_RETRY_COUNT, retries_start);
    cycle_start = cycle;
    wait_clk(2000);
    apb_read(ADDR_LOOKUP_COUNT, lookups_end);
    apb_read(ADDR_RETRY_COUNT, retries_end);
    cycle_end = cycle;
    reads_per_cycle = real'(lookups_end - lookups_start) / real'(cycle_end - cycle_start);
    retries_per_cycle = real'(retries_end - retries_start) / real'(cycle_end - cycle_start);
    $display("FIGURE bank_reads_per_cycle %0.2f", reads_per_cycle);
    $display("retries per cycle %0.2f over %0d cycles", retries_per_cycle, cycle_end - cycle_start);

    departure_forbidden = 1'b0;
    write_ctrl(CTRL_ENABLE);
    wait_drain(20000);
    if (departed_total != THREADS) fail($sformatf("%0d of %0d virus packets delivered", departed_total, THREADS));
    check_counters("after virus");
  endtask

  // BANK RACES
  // A race sends one packet to each chosen tile of an idle array at set cycles. The tiles that
  // the round-robin dispatch passes over get count-0 packets of profile 7, which make no lookup.
  // Profiles 2, 3 and 4 make one, two and four lookups, and lookup k keys on bytes 4+7k to
  // 10+7k, so each lookup can be sent to a bank of its own.
  logic [31:0] race_retries = '0;

  function vector_t race_packet(int profile, int banks[$]);
    vector_t packet;
    tag_t tag;
    packet = content.vector();
    packet[2:0] = profile[2:0];
    foreach (banks[k]) begin
      tag = random_tag(8'h11, pick_bucket(banks[k]));
      packet[8 * (4 + 7 * k) +: 56] = tag[55:0];
    end
    return packet;
  endfunction

  task load_race_profiles();
    entry_t layout[LOOKUPS];
    for (int k = 0; k < LOOKUPS; k++) layout[k] = region_entry(k, 8'h11, 1'b0, 4 + 7 * k, 8'h7F);
    load_profile(2, layout, 1);
    load_profile(3, layout, 2);
    load_profile(4, layout, 4);
  endtask

  // With race_repeat set, a race runs in repeat mode, so that its lead packets keep their threads for
  // as long as it lasts. Each lookup of a race packet that would key on steer_bank then takes the hit
  // key of its tile, whose action moves that key to a bank of the tile's own. Only the first pass can
  // meet another tile, and the retries do not depend on the number of passes.
  bit race_repeat = 1'b0;
  realtime release_start = 0.0;  // setup edge of the write that clears CTRL.repeat
  int steer_bank = -1;
  logic [55:0] steer_key[TILES];

  task race(int tiles[$], vector_t packets[$], int offsets[$], output int retries);
    longint start;
    longint due;
    longint last;
    int next_tile;
    int passed;
    vector_t filler;
    logic [31:0] count;
    tag_t tag;
    if (race_repeat) write_ctrl(CTRL_ENABLE | CTRL_REPEAT);
    foreach (packets[i]) begin
      for (int k = 0; k < LOOKUPS && steer_bank >= 0; k++) begin
        tag = {8'h11, packets[i][8 * (4 + 7 * k) +: 56]};
        if (bucket_index(tag) / BUCKETS_PER_BANK == steer_bank) packets[i][8 * (4 + 7 * k) +: 56] = steer_key[tiles[i]];
      end
    end
    next_tile = accepted_total % TILES;
    start = cycle + 10;
    last = cycle;
    foreach (tiles[i]) begin
      due = start + offsets[i];
      passed = (tiles[i] - next_tile + TILES) % TILES;
      if (due - passed <= last) fail("stimulus fault: race packets closer than the dispatch order allows");
      for (int f = passed; f > 0; f--) begin
        filler = content.vector();
        filler[2:0] = 3'd7;
        timed_data.push_back(filler);
        timed_cycle.push_back(due - f);
      end
      timed_data.push_back(packets[i]);
      timed_cycle.push_back(due);
      last = due;
      next_tile = (tiles[i] + 1) % TILES;
    end
    timed_strict = 1'b1;
    while (timed_cycle.size() > 0) @(negedge port.clk);
    if (race_repeat) begin
      wait_clk(100);
      write_ctrl(CTRL_ENABLE);
      release_start = access_start_time;
    end
    wait_drain(2000);
    timed_strict = 1'b0;
    wait_clk(40);
    apb_read(ADDR_RETRY_COUNT, count);
    retries = int'(count - race_retries);
    race_retries = count;
  endtask

  function void spread(int count, int bank, int spare, int first, int last, output int banks[$]);
    banks.delete();
    for (int k = 0; k < count; k++) banks.push_back(k >= first && k <= last ? bank : spare);
  endfunction

  // Sends `lead` four-lookup packets on bank 5, one dispatch lap apart, to tile a ahead of its
  // racer. Up to four of them are still running when the racer arrives, so it takes a thread
  // above them. No other tile uses bank 5 in a race.
  function void add_lead(int a, int lead, ref int tiles[$], ref vector_t packets[$], ref int offsets[$]);
    for (int n = 0; n < lead; n++) begin
      tiles.push_back(a);
      packets.push_back(race_packet(4, '{5, 5, 5, 5}));
      offsets.push_back(TILES * n);
    end
  endfunction

  task race_pair(int a, int b, int lead, vector_t first, vector_t second, int gap, output int retries);
    int tiles[$];
    vector_t packets[$];
    int offsets[$];
    add_lead(a, lead, tiles, packets, offsets);
    tiles.push_back(a);
    packets.push_back(first);
    offsets.push_back(TILES * lead);
    tiles.push_back(b);
    packets.push_back(second);
    offsets.push_back(TILES * lead + gap);
    race(tiles, packets, offsets, retries);
  endtask

  // Finds the send gap that puts the one lookup of a packet on tile b in the cycle of lookup
  // `index` of a four-lookup packet on tile a. The two tiles retry each other only when their
  // requests meet, and a lookup reissues 8 cycles after a retry.
  task align(int a, int b, int bank, int spare, int lead, output int gap, output int index);
    int banks[$];
    int hits[$];
    int retries;
    bit even;
    bit early;
    int first_gap;
    first_gap = (b - a + TILES) % TILES;
    for (int g = first_gap; g < first_gap + 8; g++) begin
      spread(4, bank, spare, 0, 3, banks);
      race_pair(a, b, lead, race_packet(4, banks), race_packet(2, '{bank}), g, retries);
      if (retries > 0) hits.push_back(g);
    end
    if (hits.size() != 1) begin
      fail($sformatf("tiles %0d and %0d met on bank %0d at %0d of 8 send gaps, expected one", a, b, bank, hits.size()));
      gap = first_gap;
      index = 0;
      return;
    end
    gap = hits[0];
    banks = '{bank, spare, bank, spare};
    race_pair(a, b, lead, race_packet(4, banks), race_packet(2, '{bank}), gap, retries);
    even = retries > 0;
    spread(4, bank, spare, 0, 1, banks);
    race_pair(a, b, lead, race_packet(4, banks), race_packet(2, '{bank}), gap, retries);
    early = retries > 0;
    index = even ? (early ? 0 : 2) : (early ? 1 : 3);
    $display("tile %0d sent %0d cycles after tile %0d meets its lookup %0d", b, gap, a, index);
  endtask

  // Round robin: tile 5 takes bank 0 alone, then meets tile 6 there with both requests fresh.
  // The pointer stands after tile 5, so tile 6 wins, and tile 5 retried then beats the second
  // fresh lookup of tile 6. Two retries; a pointer that favours tile 5 again gives one, and so
  // does a fresh request of tile 5 that competes as a retry.
  task race_round_robin(int lead);
    int gap;
    int index;
    int lookup;
    int banks[$];
    int retries;
    align(5, 6, 0, 7, lead, gap, index);
    lookup = index > 1 ? index : 1;
    spread(4, 0, 7, lookup - 1, lookup, banks);
    race_pair(5, 6, lead, race_packet(4, banks), race_packet(3, '{0, 0}), gap + 8 * (lookup - index), retries);
    $display("bank 0 round robin, %0d packets ahead on tile 5: %0d retries", lead, retries);
    if (retries != 2) begin
      fail($sformatf("bank 0 race of tiles 5 and 6 gave %0d retries, expected 2 under round robin", retries));
    end
  endtask

  // Retry priority: tile 3 takes bank 2 alone, then loses it to tile 1 (fresh, lowest tile).
  // Its retry meets a fresh lookup of tile 2, which the fresh pointer after tile 1 would pick,
  // and must win. Two retries; a retry that competes as fresh gives three. With `lead` packets
  // ahead of it, the racer of tile 3 runs on a thread of the second engine.
  task race_retry_priority(int lead);
    int gap_first;
    int index_first;
    int gap_second;
    int index_second;
    int lookup;
    int offset_first;
    int offset_second;
    int banks[$];
    int tiles[$];
    vector_t packets[$];
    int offsets[$];
    int retries;
    align(3, 1, 2, 6, lead, gap_first, index_first);
    align(3, 2, 2, 6, lead, gap_second, index_second);
    lookup = 0;
    for (int j = 2; j >= 1; j--) begin
      offset_first = gap_first + 8 * (j - index_first);
      offset_second = gap_second + 8 * (j + 1 - index_second);
      if (j >= index_first && j + 1 >= index_second && offset_second > offset_first) lookup = j;
    end
    if (lookup == 0) begin
      fail("stimulus fault: no lookup of tile 3 to race tiles 1 and 2 against");
      return;
    end
    offset_first = gap_first + 8 * (lookup - index_first);
    offset_second = gap_second + 8 * (lookup + 1 - index_second);
    spread(4, 2, 6, lookup - 1, lookup, banks);
    add_lead(3, lead, tiles, packets, offsets);
    tiles.push_back(3);
    packets.push_back(race_packet(4, banks));
    offsets.push_back(TILES * lead);
    tiles.push_back(1);
    packets.push_back(race_packet(2, '{2}));
    offsets.push_back(TILES * lead + offset_first);
    tiles.push_back(2);
    packets.push_back(race_packet(3, '{2, 2}));
    offsets.push_back(TILES * lead + offset_second);
    race(tiles, packets, offsets, retries);
    $display("bank 2 retry priority, %0d packets ahead on tile 3: %0d retries", lead, retries);
    if (retries != 2) begin
      fail($sformatf("bank 2 race of tiles 3, 1 and 2 gave %0d retries, expected 2 with retries first", retries));
    end
  endtask

  // Hit keys on `bank`, one for each tile, whose actions rewrite the key to a miss on the tile's target bank.
  task load_steer_keys(int bank, int tiles[$], int targets[$]);
    tag_t tag;
    action_t action;
    int index;
    foreach (tiles[i]) begin
      index = fresh_bucket(bank, 1'b0);
      tag = random_tag(8'h11, index);
      action = random_tag(8'h11, pick_bucket(targets[i]));
      write_bucket(index, make_bucket(tag, action, random_tag(8'h11, index), content.next()));
      mark_populated(index);
      steer_key[tiles[i]] = tag[55:0];
    end
    steer_bank = bank;
  endtask

  function void add_sorted(int tile, vector_t packet, int offset, ref int tiles[$], ref vector_t packets[$],
                           ref int offsets[$]);
    int position;
    position = offsets.size();
    while (position > 0 && offsets[position - 1] > offset) position--;
    tiles.insert(position, tile);
    packets.insert(position, packet);
    offsets.insert(position, offset);
  endfunction

  // Whether the dispatch order leaves a cycle for each filler between two race packets.
  function bit schedule_fits(int tiles[$], int offsets[$]);
    for (int i = 1; i < tiles.size(); i++) begin
      if (offsets[i] - (tiles[i] - tiles[i - 1] - 1 + 2 * TILES) % TILES <= offsets[i - 1]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Held retry on thread 6: six repeating leads keep threads 0 to 5 of tile 3 busy, so its racer runs
  // on thread 6, the third of the second engine. Lookup k-1 takes bank 2 alone, and lookup k loses to
  // the second lookup of tile 4, which the fresh pointer after tile 3 picks first. A seventh packet
  // reaches tile 3 k+1 laps after the racer, at the racer's phase. Its key then waits in the second
  // engine's key register while the retry comes back, so the pick of the retry waits behind it and
  // the retry leaves late. The retry meets a fresh lookup of tile 5, which the fresh pointer after
  // tile 4 would pick, and must win. Two retries; a fresh request of thread 6 that competes as a retry
  // gives one, and a retry that leaves as fresh after the wait gives three.
  task race_held_retry();
    int lead;
    int gap_first;
    int index_first;
    int gap_second;
    int index_second;
    int lookup;
    int joiner;
    int offset_first;
    int offset_second;
    int delay;
    int banks[$];
    int tiles[$];
    vector_t packets[$];
    int offsets[$];
    int hits[$];
    int retries;
    lead = 6;
    race_repeat = 1'b1;
    counters_exact = 1'b0;
    load_steer_keys(2, '{3, 4, 5}, '{6, 0, 7});
    apb_read(ADDR_RETRY_COUNT, race_retries);
    align(3, 4, 2, 6, lead, gap_first, index_first);
    align(3, 5, 2, 6, lead, gap_second, index_second);

    // Tile 4 makes its first lookup on bank 0 and is sent a lap early, ahead of the joiner
    lookup = 0;
    for (int k = 2; k >= 1; k--) begin
      tiles.delete();
      packets.delete();
      offsets.delete();
      for (int n = 0; n <= lead; n++) add_sorted(3, '0, TILES * n, tiles, packets, offsets);
      add_sorted(4, '0, TILES * lead + gap_first + 8 * (k - index_first - 1), tiles, packets, offsets);
      add_sorted(3, '0, TILES * (lead + k + 1), tiles, packets, offsets);
      add_sorted(5, '0, TILES * lead + gap_second + 8 * (k + 1 - index_second), tiles, packets, offsets);
      if (schedule_fits(tiles, offsets)) lookup = k;
    end
    if (lookup == 0) begin
      fail("stimulus fault: no lookup of tile 3 to race tiles 4 and 5 against");
      race_repeat = 1'b0;
      steer_bank = -1;
      return;
    end
    offset_first = TILES * lead + gap_first + 8 * (lookup - index_first - 1);
    joiner = TILES * (lead + lookup + 1);
    offset_second = TILES * lead + gap_second + 8 * (lookup + 1 - index_second);

    // The next request after lookup k leaves late; a lookup of tile 5 finds it at one of eight delays
    for (int d = 0; d < 8; d++) begin
      tiles.delete();
      packets.delete();
      offsets.delete();
      add_lead(3, lead, tiles, packets, offsets);
      spread(4, 2, 6, lookup + 1, lookup + 1, banks);
      add_sorted(3, race_packet(4, banks), TILES * lead, tiles, packets, offsets);
      add_sorted(3, race_packet(4, '{5, 5, 5, 5}), joiner, tiles, packets, offsets);
      add_sorted(5, race_packet(2, '{2}), offset_second + d, tiles, packets, offsets);
      race(tiles, packets, offsets, retries);
      if (retries > 0) hits.push_back(d);
    end
    if (hits.size() != 1 || hits[0] == 0) begin
      fail($sformatf("stimulus fault: tile 5 met lookup %0d of tile 3 at %0d of 8 delays, expected one above 0",
                     lookup + 1, hits.size()));
      race_repeat = 1'b0;
      steer_bank = -1;
      return;
    end
    delay = hits[0];

    tiles.delete();
    packets.delete();
    offsets.delete();
    add_lead(3, lead, tiles, packets, offsets);
    spread(4, 2, 6, lookup - 1, lookup, banks);
    add_sorted(3, race_packet(4, banks), TILES * lead, tiles, packets, offsets);
    add_sorted(4, race_packet(3, '{0, 2}), offset_first, tiles, packets, offsets);
    add_sorted(3, race_packet(4, '{5, 5, 5, 5}), joiner, tiles, packets, offsets);
    add_sorted(5, race_packet(3, '{2, 2}), offset_second + delay, tiles, packets, offsets);
    race(tiles, packets, offsets, retries);
    race_repeat = 1'b0;
    steer_bank = -1;
    $display("bank 2 held retry on thread 6 of tile 3, reissued %0d cycles late: %0d retries", delay, retries);
    if (retries != 2) begin
      fail($sformatf("bank 2 race of tiles 3, 4 and 5 with a held retry gave %0d retries, expected 2 with retries first",
                     retries));
    end
  endtask

  // COMPLETION TURNS
  // Tile 6 takes the oldest packet and tile 7 one packet on each thread, all repeating one lookup on a
  // bank of their own tile. Clearing CTRL.repeat ends every thread within one loop, so the tile 6 vector
  // reaches the last stage of the south chain while tile 7 still offers its backlog, one vector every
  // other cycle. The same schedule with count-0 packets on tile 7 leaves that tile idle and gives the
  // reference delay from the clearing write to the departure of the tile 6 packet, which leaves first.
  task turn_race(bit busy, output int delay);
    int tiles[$];
    vector_t packets[$];
    int offsets[$];
    vector_t idle;
    int retries;
    tiles.push_back(6);
    packets.push_back(race_packet(2, '{6}));
    offsets.push_back(0);
    for (int n = 0; n < THREADS_PER_TILE; n++) begin
      idle = content.vector();
      idle[2:0] = 3'd7;
      tiles.push_back(7);
      packets.push_back(busy ? race_packet(2, '{7}) : idle);
      offsets.push_back(1 + TILES * n);
    end
    watched_number = accepted_total + (6 - accepted_total % TILES + TILES) % TILES;
    watched_departure = 0.0;
    race_repeat = 1'b1;
    race(tiles, packets, offsets, retries);
    race_repeat = 1'b0;
    watched_number = -1;
    if (retries != 0) fail($sformatf("stimulus fault: %0d retries with tiles 6 and 7 on banks of their own", retries));
    if (watched_departure <= release_start) fail("stimulus fault: the tile 6 packet left before CTRL.repeat was cleared");
    delay = $rtoi((watched_departure - release_start) / clk_period);
  endtask

  task completion_turns();
    int idle_delay;
    int busy_delay;
    turn_race(1'b0, idle_delay);
    turn_race(1'b1, busy_delay);
    $display("tile 6 packet against eight vectors of tile 7: leaves %0d cycles after the repeat clear, %0d with tile 7 idle",
             busy_delay, idle_delay);

    // Taking turns lets at most one vector of tile 7 go first, which holds the chain for its grant
    // cycle and its transfer. Every further one adds two cycles, since the tile completes at most one
    // vector every two cycles.
    if (busy_delay - idle_delay > 2) begin
      fail($sformatf("tile 6 packet left %0d cycles later with tile 7 busy, more than the 2 of one tile 7 vector ahead of it",
                     busy_delay - idle_delay));
    end
  endtask

  // CONTENTION
  // Bursts of one packet per thread keep the round-robin dispatch aligned, so class n mod 8
  // stays on one tile. Every thread of the chosen tiles addresses bank 3.
  task contention_burst(int classes_on_bank3);
    vector_t packet;
    int bank;
    int others[TILES];
    others = '{0, 1, 2, 4, 5, 6, 7, 0};
    for (int n = 0; n < THREADS; n++) begin
      bank = n % TILES < classes_on_bank3 ? 3 : others[n % TILES - classes_on_bank3];
      if (!make_packet(1, LOOKUPS, 85, bank, packet)) fail("stimulus fault: no packet for bank");
      source.push_back(packet);
    end
    wait_drain(30000);
  endtask

  task run_contention();
    logic [31:0] retries_start;
    logic [31:0] retries_two;
    logic [31:0] retries_eight;
    logic [7:0] tables[$];
    entry_t layout[LOOKUPS];
    run_limit_ns = 60000.0;
    start_run();

    // Lookup 3 keys on byte 0 as well, and table 0x44 keys match profile 1 there
    byte0_table = 8'h44;
    byte0_profile = 3'd1;
    tables = '{8'h11, 8'h22, 8'h33, 8'h44};
    populate(tables, 4, 1'b0);
    for (int k = 0; k < LOOKUPS; k++) layout[k] = workload_entry(k, base_tables[k]);
    layout[3][34:30] = 5'd0;
    load_profile(1, layout, 4);
    load_race_profiles();
    write_ctrl(CTRL_ENABLE);

    // Directed races on an idle array
    apb_read(ADDR_RETRY_COUNT, race_retries);
    race_round_robin(0);
    race_retry_priority(0);
    race_retry_priority(4);

    apb_read(ADDR_RETRY_COUNT, retries_start);
    contention_burst(2);
    contention_burst(2);
    apb_read(ADDR_RETRY_COUNT, retries_two);
    $display("two tiles on bank 3: %0d retries", retries_two - retries_start);
    if (retries_two == retries_start) fail("two tiles on one bank gave no retry");
    contention_burst(8);
    contention_burst(8);
    apb_read(ADDR_RETRY_COUNT, retries_eight);
    $display("eight tiles on bank 3: %0d retries", retries_eight - retries_two);
    if (retries_eight - retries_two <= retries_two - retries_start) begin
      fail("eight tiles on one bank retried no more than two");
    end
    check_counters("after contention");

    // Repeat mode leaves LOOKUP_COUNT and MISS_COUNT open from here
    race_held_retry();
    check_counters("after the held retry race");
    completion_turns();
    check_counters("after the completion turns");
  endtask

  // APB MAP AND SPECIAL LOOKUPS
  // Chained entries: the action of lookup k holds the key of lookup k+1, which the merge
  // writes into the key bytes that lookup k+1 reads.
  task build_chains(logic [7:0] tables[LOOKUPS], int pairs);
    tag_t tags[2][LOOKUPS];
    action_t actions[2][LOOKUPS];
    int index;
    for (int pair = 0; pair < pairs; pair++) begin
      for (int k = LOOKUPS - 1; k >= 0; k--) begin
        index = fresh_bucket(content.below(BANKS), 1'b0);
        for (int m = 0; m < 2; m++) begin
          tags[m][k] = random_tag(tables[k], index);
          actions[m][k] = content.next();
          if (k < LOOKUPS - 1) actions[m][k][55:0] = tags[m][k + 1][55:0];
        end
        write_bucket(index, make_bucket(tags[0][k], actions[0][k], tags[1][k], actions[1][k]));
        mark_populated(index);
      end
    end
    refresh_entries();
  endtask

  task run_apb();
    logic [31:0] value;
    logic [31:0] staged[8];
    logic [15:0] undefined[$];
    logic [15:0] counters[4];
    logic [7:0] tables[$];
    logic [7:0] chain_tables[LOOKUPS];
    entry_t layout[LOOKUPS];
    entry_t field;
    bucket_t words[2];
    int indexes[2];
    int special[2];
    tag_t zero_tag;
    tag_t twin_tag;
    vector_t packet;
    int profile;
    run_limit_ns = 80000.0;
    start_run();

    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(16'h0003, ID_VALUE, "ID with address bits 1:0 set");
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
    apb_write(ADDR_STATUS, 32'h3, 1'b1);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    counters = '{ADDR_PKT_COUNT, ADDR_LOOKUP_COUNT, ADDR_MISS_COUNT, ADDR_RETRY_COUNT};
    foreach (counters[i]) begin
      apb_expect(counters[i], 32'h0, "counter after reset");
      apb_write(counters[i], 32'hFFFF_FFFF, 1'b1);
      apb_expect(counters[i], 32'h0, "counter after a write");
    end
    write_ctrl(CTRL_REPEAT);
    apb_expect(ADDR_CTRL, CTRL_REPEAT, "CTRL");
    write_ctrl(32'h0);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL");

    // Staged words
    for (int w = 0; w < 8; w++) begin
      staged[w] = 32'(content.next());
      apb_write(ADDR_STAGE + 16'(4 * w), staged[w]);
    end
    staged[0] = 32'(content.next());
    apb_write(ADDR_STAGE + 16'h3, staged[0]);
    for (int w = 0; w < 8; w++) begin
      apb_expect(ADDR_STAGE + 16'(4 * w), staged[w], "STAGE");
    end

    // Undefined addresses, including aliases of real registers in the upper address bits
    undefined = '{16'h0008, 16'h000C, 16'h0010, 16'h001C, 16'h0024, 16'h0028, 16'h003C, 16'h0060,
                  16'h0080, 16'h00FC, 16'h0104, 16'h0108, 16'h010C, 16'h0120, 16'h0200, 16'h1040,
                  16'h8100, 16'h4020, 16'h2110, 16'h0140, 16'hFFFC};
    foreach (undefined[i]) begin
      if (decode(undefined[i]) != REGISTER_NONE) fail($sformatf("stimulus fault: %h is a register", undefined[i]));
      apb_read(undefined[i], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("undefined address %h reads %h", undefined[i], value));
      apb_write(undefined[i], 32'hFFFF_FFFF, !is_writable(decode(undefined[i])));
    end
    counters = '{ADDR_PKT_COUNT, ADDR_LOOKUP_COUNT, ADDR_MISS_COUNT, ADDR_RETRY_COUNT};
    foreach (counters[i]) begin
      apb_write(counters[i] + 16'h2, 32'h0, !is_writable(decode(counters[i] + 16'h2)));
    end
    for (int w = 0; w < 8; w++) begin
      apb_expect(ADDR_STAGE + 16'(4 * w), staged[w], "STAGE after undefined writes");
    end
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after undefined writes");
    apb_read(ADDR_STATUS, value);
    if ((value & ~STATUS_BUSY) !== 32'h0) fail($sformatf("STATUS reads %h after undefined writes", value));

    // Bucket write, read-back and CMD read-back
    for (int i = 0; i < 2; i++) begin
      indexes[i] = fresh_bucket(content.below(BANKS), 1'b0);
      words[i] = make_bucket(random_tag(8'h11, indexes[i]), content.next(), random_tag(8'h22, indexes[i]),
                             content.next());
      write_bucket(indexes[i], words[i]);
      mark_populated(indexes[i]);
      apb_expect(ADDR_CMD, bucket_command(OP_BUCKET_WRITE, indexes[i]), "CMD");
    end
    for (int i = 0; i < 2; i++) begin
      check_bucket(indexes[i], words[i], "bucket read-back");
      apb_expect(ADDR_CMD, bucket_command(OP_BUCKET_READ, indexes[i]), "CMD");
    end

    // Profile fields
    field = content.next();
    write_profile_field(3, 2, field);
    check_profile_field(3, 2, field);
    write_profile_field(3, COUNT_FIELD, entry_t'(6));
    check_profile_field(3, COUNT_FIELD, entry_t'(6));
    for (int w = 0; w < 8; w++) begin
      staged[w] = 32'(content.next());
      apb_write(ADDR_STAGE + 16'(4 * w), staged[w]);
    end
    for (int entry = 5; entry < 8; entry++) begin
      apb_write(ADDR_CMD, profile_command(OP_PROFILE_WRITE, 3, entry), 1'b1);
      apb_write(ADDR_CMD, profile_command(OP_PROFILE_READ, 3, entry), 1'b1);
    end
    apb_expect(ADDR_CMD, profile_command(OP_PROFILE_READ, 3, COUNT_FIELD), "CMD after commands on entry 5-7");
    for (int w = 0; w < 8; w++) begin
      apb_expect(ADDR_STAGE + 16'(4 * w), staged[w], "STAGE after a profile command on entry 5-7");
    end
    check_profile_field(3, 0, '0);
    check_profile_field(3, 1, '0);
    check_profile_field(3, 2, field);
    check_profile_field(3, 3, '0);
    check_profile_field(3, COUNT_FIELD, entry_t'(6));

    // Tables: table 0x33 actions turn byte 0 into profile 6 when merged there
    marked_table = 8'h33;
    tables = '{8'h11, 8'h22, 8'h33, 8'h44};
    populate(tables, 3, 1'b0);
    chain_tables = '{8'h61, 8'h62, 8'h63, 8'h64};
    build_chains(chain_tables, 3);

    // Table ID 0 never matches; with both ways matching, way 0 wins
    special[0] = fresh_bucket(content.below(BANKS), 1'b0);
    zero_tag = random_tag(8'h00, special[0]);
    write_bucket(special[0], make_bucket(zero_tag, content.next(), zero_tag ^ neutral_pair(3), content.next()));
    mark_populated(special[0]);
    special[1] = fresh_bucket(content.below(BANKS), 1'b0);
    twin_tag = random_tag(8'h5A, special[1]);
    write_bucket(special[1], make_bucket(twin_tag, content.next(), twin_tag, content.next()));
    mark_populated(special[1]);
    refresh_entries();

    load_workload_profile(1, base_tables, 4);
    layout[0] = region_entry(0, 8'h33, 1'b1, 28, 8'hF0);
    for (int k = 1; k < LOOKUPS; k++) layout[k] = workload_entry(k, base_tables[k]);
    load_profile(3, layout, 2);
    layout[0] = workload_entry(2, 8'h44);
    layout[1] = workload_entry(3, 8'h11);
    layout[2] = workload_entry(0, 8'h22);
    layout[3] = workload_entry(1, 8'h33);
    load_profile(6, layout, 1);
    for (int k = 0; k < LOOKUPS; k++) begin
      layout[k] = region_entry(k, chain_tables[k], 1'b0, k < 3 ? 4 + 7 * (k + 1) : 1, k < 3 ? 8'h7F : 8'h07);
    end
    load_profile(4, layout, 4);
    layout[0] = region_entry(0, 8'h00, 1'b0, 1, 8'h07);
    layout[1] = region_entry(1, 8'h5A, 1'b0, 28, 8'h0F);
    layout[2] = '0;
    layout[3] = '0;
    load_profile(2, layout, 2);
    for (int k = 0; k < LOOKUPS; k++) layout[k] = content.next();
    load_profile(0, layout, 3, 1'b1);
    for (int k = 0; k < LOOKUPS; k++) layout[k] = content.next();
    load_profile(5, layout, 7, 1'b1);
    for (int k = 0; k < LOOKUPS; k++) layout[k] = content.next();
    load_profile(7, layout, 5);
    check_all_profiles();

    write_ctrl(CTRL_ENABLE);
    parser_idle_percent = 10;
    deparser_ready_percent = 80;
    for (int n = 0; n < 300; n++) begin
      profile = n % 5 == 0 ? 2 : n % 5 == 1 ? 3 : n % 5 == 2 ? 4 : n % 5 == 3 ? 6 : 1;
      if (profile == 2) begin
        packet = content.vector();
        packet[2:0] = 3'd2;
        packet[8 * 4 +: 56] = zero_tag[55:0];
        packet[8 * 11 +: 56] = twin_tag[55:0];
      end else if (!make_packet(profile, profile == 6 ? 1 : profile == 3 ? 2 : LOOKUPS, 85, -1, packet)) begin
        fail($sformatf("stimulus fault: no packet for profile %0d", profile));
      end
      source.push_back(packet);
    end
    wait_drain(30000);
    check_counters("after special profiles");
  endtask

  // UPDATES DURING TRAFFIC
  task run_update();
    logic [7:0] tables[$];
    bucket_t word;
    tag_t tag;
    entry_t value;
    int partner;
    int base_count;
    run_limit_ns = 80000.0;
    start_run();
    tables = '{8'h11, 8'h22, 8'h33, 8'h44};
    populate(tables, 2, 1'b1);

    // Table 0x91 differs from 0x11 in tag bit 63 alone, so its copy of a key sits in the bucket
    // with bit 5 flipped. Every bucket gets that partner, so either table ID finds a written one.
    base_count = populated.size();
    for (int i = 0; i < base_count; i++) begin
      partner = populated[i] | 32;
      word = model.bucket[populated[i]];
      for (int way = 0; way < 2; way++) begin
        tag = way_tag(word, way);
        if (tag[63:56] == 8'h11) begin
          tag[63:56] = 8'h91;
        end else begin
          tag = random_tag(8'h91, partner);
        end
        word[128 * way +: 128] = {content.next(), tag};
      end
      write_bucket(partner, word);
      mark_populated(partner);
    end
    refresh_entries();
    load_workload_profile(1, base_tables, 4);
    write_ctrl(CTRL_ENABLE);

    feed_profiles = '{1};
    feed_hit_percent = 90;
    parser_idle_percent = 20;
    deparser_ready_percent = 70;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    wait_departed(150, 20000);

    value = model.profile_field[1][0];
    value[42:35] = 8'h91;
    write_profile_field(1, 0, value);
    wait_departed(departed_total + 150, 20000);
    value = model.profile_field[1][2];
    value[47:43] = 5'd1;
    value[55:48] = 8'h07;
    write_profile_field(1, 2, value);
    wait_departed(departed_total + 100, 20000);
    write_profile_field(1, COUNT_FIELD, entry_t'(2));
    wait_departed(departed_total + 100, 20000);
    write_profile_field(1, COUNT_FIELD, entry_t'(3));
    wait_departed(departed_total + 60, 20000);
    write_profile_field(1, COUNT_FIELD, entry_t'(4));
    value = model.profile_field[1][1];
    value[55:48] = 8'h0F;
    write_profile_field(1, 1, value);
    wait_departed(departed_total + 60, 20000);

    // Bucket commits on the bucket the traffic is aimed at
    for (int trial = 0; trial < 6; trial++) begin
      focus_index = populated[content.below(populated.size())];
      wait_departed(departed_total + 40, 20000);
      write_bucket(focus_index, grown_bucket(model.bucket[focus_index]));
      refresh_entries();
      wait_departed(departed_total + 40, 20000);
      if (trial == 2) begin
        value = model.profile_field[1][0];
        value[42:35] = 8'h11;
        write_profile_field(1, 0, value);
      end
    end
    focus_index = -1;
    feeding = 1'b0;
    wait_drain(20000);
    check_counters("after updates");
  endtask

  // CORE RESET
  // Pulses in full traffic, the first four with no rising clk edge inside and the rest with one. The
  // ports stay closed until CTRL.enable is written again, which comes after the checks of the cleared
  // registers and the profile reload.
  task reset_pulses();
    real starts[9];
    real widths[9];
    starts = '{0.1, 0.7, 0.6, 0.65, 0.3, 0.2, 0.15, 0.7, 0.6};
    widths = '{0.3, 0.4, 0.8, 0.6, 0.4, 1.0, 1.2, 1.4, 1.6};
    feed_profiles = '{1};
    parser_idle_percent = 0;
    deparser_ready_percent = 100;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    foreach (widths[i]) begin
      wait_departed(departed_total + 40, 5000);
      pulse_core_reset(starts[i], widths[i], 1'b1);

      // Cleared registers, then the reload and the enable
      wait_clk(30);
      wait_core_ready();
      apb_expect(ADDR_CTRL, 32'h0, "CTRL after a short core reset");
      apb_expect(ADDR_PKT_COUNT, 32'h0, "PKT_COUNT after a short core reset");
      apb_expect(ADDR_LOOKUP_COUNT, 32'h0, "LOOKUP_COUNT after a short core reset");
      apb_expect(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after a short core reset");
      apb_expect(ADDR_RETRY_COUNT, 32'h0, "RETRY_COUNT after a short core reset");
      check_profile_field(1, COUNT_FIELD, '0);
      load_profile(1, layouts[1], 4);
      write_ctrl(CTRL_ENABLE);
    end
    wait_departed(departed_total + 100, 20000);
    feeding = 1'b0;
    wait_drain(20000);
    check_counters("after short core resets");
  endtask

  task run_reset_core();
    logic [31:0] value;
    logic [15:0] probes[$];
    int target;
    bit error;
    bit aborted;
    tag_t zero_tag;
    vector_t packet;
    run_limit_ns = 80000.0;
    standard_setup(3, 1'b0);
    load_workload_profile(5, base_tables, 4);
    feed_profiles = '{1};
    feeding = 1'b1;
    deparser_ready_percent = 80;
    fork
      feeder();
    join_none
    wait_departed(150, 20000);
    probes = '{ADDR_ID, ADDR_CMD, ADDR_STAGE + 16'h1C, ADDR_CTRL, ADDR_PKT_COUNT, ADDR_LOOKUP_COUNT, ADDR_MISS_COUNT,
               ADDR_RETRY_COUNT};

    for (int round = 0; round < 2; round++) begin
      @(negedge port.clk);
      #0.2;
      assert_core_reset();

      // Core registers refuse access while the core is in reset
      apb_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1) fail($sformatf("STATUS %h during core reset", value));
      foreach (probes[i]) apb_read(probes[i], value, is_core_register(decode(probes[i])));
      apb_write(ADDR_CTRL, CTRL_ENABLE, 1'b1);
      target = populated[content.below(populated.size())];
      stage_bucket(grown_bucket(model.bucket[target]));
      apb_write(ADDR_CMD, bucket_command(OP_BUCKET_WRITE, target), 1'b1);
      apb_expect(ADDR_ID, ID_VALUE, "ID during core reset");
      apb_write(ADDR_STAGE, 32'h1234_5678);
      apb_expect(ADDR_STAGE, 32'h1234_5678, "STAGE0 during core reset");
      wait_apb(round == 0 ? 20 : 2);
      @(negedge port.clk);
      #0.3;
      release_core_reset();

      if (round == 0) begin
        wait_core_ready();
        apb_expect(ADDR_CTRL, 32'h0, "CTRL after core reset");
        apb_expect(ADDR_PKT_COUNT, 32'h0, "PKT_COUNT after core reset");
        apb_expect(ADDR_LOOKUP_COUNT, 32'h0, "LOOKUP_COUNT after core reset");
        apb_expect(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after core reset");
        apb_expect(ADDR_RETRY_COUNT, 32'h0, "RETRY_COUNT after core reset");
        check_profile_field(1, 0, '0);
        check_profile_field(1, COUNT_FIELD, '0);
        check_bucket(target, model.bucket[target], "bucket after core reset");
        wait_clk(200);
        write_ctrl(CTRL_ENABLE);
      end else begin
        // Enable as early as the core accepts it; the parser is already waiting
        enable_known_off = 1'b0;
        for (int attempt = 0; attempt < 100; attempt++) begin
          apb_access(1'b1, ADDR_CTRL, CTRL_ENABLE, value, error, aborted);
          if (!error) break;
        end
      end

      // Profiles are clear, so the first packets leave unchanged
      wait_departed(20, 5000);
      load_profile(1, layouts[1], 4);
      wait_departed(departed_total + 150, 20000);
    end
    feeding = 1'b0;
    wait_drain(20000);
    check_counters("after core resets");

    // Profile 5 was loaded before both resets and is now written again except entry 2, which
    // must read as 0: table ID 0 and every key byte from byte 0, a miss in a written bucket.
    // The packets aim that lookup at a hit under the old entry, so a stale entry shows.
    for (int field = 0; field < PROFILE_FIELDS; field++) begin
      if (field != 2) write_profile_field(5, field, field == COUNT_FIELD ? entry_t'(4) : layouts[5][field]);
    end
    zero_tag = {8'h00, {KEY_BYTES{8'h05 | 8'(content.below(32) << 3)}}};
    target = bucket_index(zero_tag);
    if (!model.bucket_written[target]) write_bucket(target, make_bucket(random_tag(8'h11, target), content.next(),
                                                                          random_tag(8'h22, target), content.next()));
    mark_populated(target);
    refresh_entries();
    for (int n = 0; n < 24; n++) begin
      if (!make_packet(5, LOOKUPS, 100, -1, packet)) fail("stimulus fault: no packet for profile 5");
      packet[7:0] = zero_tag[7:0];
      source.push_back(packet);
    end
    wait_drain(20000);
    check_counters("after profile 5 without entry 2");
    reset_pulses();
  endtask

  // APB RESET
  task run_reset_apb();
    logic [31:0] staged[8];
    bucket_t old;
    bucket_t grown;
    int index;
    run_limit_ns = 80000.0;
    standard_setup(3, 1'b0);
    feed_profiles = '{1};
    feeding = 1'b1;
    parser_idle_percent = 10;
    deparser_ready_percent = 80;
    fork
      feeder();
    join_none
    wait_departed(100, 20000);

    // Reset alone in mid-traffic, then an access in the first cycle after it
    for (int w = 0; w < 8; w++) begin
      staged[w] = 32'(content.next());
      apb_write(ADDR_STAGE + 16'(4 * w), staged[w]);
    end
    wait_apb(1);
    #1.7;
    assert_apb_reset();
    wait_apb(6);
    release_apb_reset();
    apb_expect(ADDR_ID, ID_VALUE, "first access after APB reset");
    for (int w = 0; w < 8; w++) begin
      apb_expect(ADDR_STAGE + 16'(4 * w), staged[w], "STAGE after APB reset");
    end
    apb_expect(ADDR_CTRL, CTRL_ENABLE, "CTRL after APB reset");
    wait_departed(departed_total + 60, 20000);
    #3.1;
    assert_apb_reset();
    wait_apb(3);
    release_apb_reset();
    apb_write(ADDR_STAGE + 16'h8, 32'hA5A5_0F0F);
    apb_expect(ADDR_STAGE + 16'h8, 32'hA5A5_0F0F, "STAGE2 written in the first cycle after APB reset");
    apb_expect(ADDR_CTRL, CTRL_ENABLE, "CTRL in the second access after APB reset");

    // Reset in the middle of a bucket commit; lookups aimed at the bucket must see it whole
    for (int trial = 0; trial < 6; trial++) begin
      index = populated[content.below(populated.size())];
      focus_index = index;
      wait_departed(departed_total + 40, 20000);
      old = model.bucket[index];
      grown = grown_bucket(old);
      stage_bucket(grown);
      model.begin_bucket(index, grown);
      wait_apb(1);
      apb_free_time = $realtime;
      fork
        apb_write(ADDR_CMD, bucket_command(OP_BUCKET_WRITE, index));
        begin
          #(7.3 + 10.0 * (trial % 3) + 1.1 * trial);
          assert_apb_reset();
        end
      join
      wait_apb(2 + trial % 2);
      release_apb_reset();
      apb_expect(ADDR_ID, ID_VALUE, "first access after APB reset in a commit");
      wait_core_ready();
      resolve_bucket(index, old, grown, $sformatf("APB reset %0.1f ns into a commit", 7.3 + 10.0 * (trial % 3) + 1.1 * trial));
      refresh_entries();
      wait_departed(departed_total + 40, 20000);
    end
    focus_index = -1;
    feeding = 1'b0;
    wait_drain(20000);
    check_counters("after APB resets");
  endtask

  // BOTH RESETS
  task resolve_bucket(int index, bucket_t old, bucket_t grown, string what);
    bucket_t word;
    read_bucket(index, word);
    if (word === grown) begin
      $display("%s: the commit took effect", what);
      model.settle();
    end else if (word === old) begin
      $display("%s: the commit did not take effect", what);
      model.begin_bucket(index, old);
      model.settle();
    end else begin
      fail($sformatf("%s: bucket %0d reads %h, neither old %h nor new %h", what, index, word, old, grown));
      model.begin_bucket(index, word);
      model.settle();
    end
  endtask

  task run_reset_both();
    bucket_t old;
    bucket_t first;
    bucket_t second;
    logic [31:0] value;
    logic [31:0] read_data;
    entry_t field;
    int index;
    bit error;
    bit aborted;
    realtime reset_time;
    realtime delays[7];
    realtime start_time;
    realtime delay;
    run_limit_ns = 80000.0;
    standard_setup(2, 1'b0);

    // Both resets during an outstanding commit, then new staged words without a command. The
    // core reset must clear the request, so the bucket ends old or new and never takes the new
    // staged words, even when they are written while the core is still in reset.
    for (int trial = 0; trial < 6; trial++) begin
      index = populated[trial];
      old = model.bucket[index];
      first = grown_bucket(old);
      second = grown_bucket(first);
      stage_bucket(first);
      model.begin_bucket(index, first);
      wait_apb(1);
      apb_free_time = $realtime;
      delay = trial < 3 ? 6.3 + 2.0 * trial : 16.3 + 4.1 * (trial - 3);
      fork
        apb_write(ADDR_CMD, bucket_command(OP_BUCKET_WRITE, index));
        begin
          #(delay);
          assert_core_reset();
          assert_apb_reset();
        end
      join
      wait_apb(4);
      case (trial % 3)
        0: begin
          release_apb_reset();
          for (int w = 0; w < 4; w++) apb_write(ADDR_STAGE + 16'(4 * w), second[32 * w +: 32]);
          release_core_reset();
          wait_core_ready();
          wait_apb(20);
          for (int w = 4; w < 8; w++) apb_write(ADDR_STAGE + 16'(4 * w), second[32 * w +: 32]);
        end
        1: begin
          release_core_reset();
          wait_apb(4);
          release_apb_reset();
          wait_core_ready();
          for (int w = 0; w < 4; w++) apb_write(ADDR_STAGE + 16'(4 * w), second[32 * w +: 32]);
          wait_apb(20);
          for (int w = 4; w < 8; w++) apb_write(ADDR_STAGE + 16'(4 * w), second[32 * w +: 32]);
        end
        default: begin
          release_apb_reset();
          stage_bucket(second);
          release_core_reset();
          wait_core_ready();
        end
      endcase
      wait_apb(20);
      resolve_bucket(index, old, first, $sformatf("both resets %0.1f ns into a commit", delay));
      write_bucket(index, second);
      check_bucket(index, second, "commit after both resets");
    end

    // Core reset overlapping an APB write: PSLVERR, and the target is old or new, never torn
    // The access starts on a falling APB edge; rst_n falls 2.3 ns to 52.3 ns later, on both sides
    // of one apb_clk period before the completing edge.
    delays = '{2.3, 12.3, 22.3, 34.5, 35.5, 42.3, 52.3};
    for (int trial = 0; trial < 21; trial++) begin
      write_ctrl(CTRL_ENABLE);
      index = populated[content.below(populated.size())];
      old = model.bucket[index];
      first = grown_bucket(old);
      field = content.next();
      if (trial % 3 == 0) begin
        stage_bucket(first);
        model.begin_bucket(index, first);
      end else if (trial % 3 == 2) begin
        apb_write(ADDR_STAGE, field[31:0]);
        apb_write(ADDR_STAGE + 16'h4, {8'h00, field[55:32]});
      end
      wait_apb(1);
      apb_free_time = $realtime;
      start_time = $realtime;
      reset_time = start_time + delays[trial / 3];
      fork
        begin
          if (trial % 3 == 0) begin
            apb_access(1'b1, ADDR_CMD, bucket_command(OP_BUCKET_WRITE, index), read_data, error, aborted);
          end else if (trial % 3 == 1) begin
            apb_access(1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_REPEAT, read_data, error, aborted);
          end else begin
            apb_access(1'b1, ADDR_CMD, profile_command(OP_PROFILE_WRITE, 2, 1), read_data, error, aborted);
          end
        end
        begin
          #(delays[trial / 3]);
          assert_core_reset();
        end
      join
      $display("overlap trial %0d: access from %0.2f ns, rst_n falls at +%0.1f ns, done at +%0.1f ns, PSLVERR %b",
               trial, start_time, reset_time - start_time, apb_done_time - start_time, error);
      // The APB side may miss a core reset less than one apb_clk period before the completing edge.
      if (apb_done_time >= reset_time + apb_period && !error) begin
        fail($sformatf("access overlapping a core reset (trial %0d) ended without PSLVERR at %0.2f ns, %0.2f ns after rst_n fell",
                       trial, apb_done_time, apb_done_time - reset_time));
      end
      if (apb_done_time < reset_time && error) begin
        fail($sformatf("access finished before the core reset (trial %0d) gave PSLVERR", trial));
      end
      wait_apb(3);
      release_core_reset();
      wait_core_ready();
      apb_expect(ADDR_CTRL, 32'h0, "CTRL after an overlapping core reset");
      if (trial % 3 == 0) begin
        resolve_bucket(index, old, first, $sformatf("core reset %0.1f ns into a commit", delays[trial / 3]));
        if (!error && model.bucket[index] !== first) begin
          fail($sformatf("bucket write ended without PSLVERR (trial %0d) but did not take effect", trial));
        end
      end
      if (trial % 3 == 2) check_profile_field(2, 1, '0);
    end
    write_ctrl(CTRL_ENABLE);
    load_workload_profile(1, base_tables, 4);
    feed_profiles = '{1};
    push_packets(200, feed_profiles, 90, -1);
    wait_drain(20000);
    check_counters("after both resets");
  endtask

  // BACKPRESSURE AND SEQUENCE WRAP
  task wait_window_full();
    longint start;
    start = cycle;
    last_accept_cycle = cycle;
    while (cycle - last_accept_cycle < 300) begin
      @(negedge port.clk);
      if (cycle - start > 20000) break;
    end
    $display("deparser stalled: %0d packets in flight", in_flight.size());
    if (in_flight.size() < ROB_WINDOW) begin
      fail($sformatf("only %0d packets in flight behind a stalled deparser", in_flight.size()));
    end
  endtask

  task run_backpressure();
    logic [7:0] tables[$];
    logic [7:0] order[LOOKUPS];
    run_limit_ns = 80000.0;
    start_run();
    tables = '{8'h11, 8'h22, 8'h33, 8'h44};
    populate(tables, 3, 1'b0);
    for (int p = 0; p < 5; p++) begin
      for (int k = 0; k < LOOKUPS; k++) order[k] = base_tables[(k + p) % LOOKUPS];
      load_workload_profile(p, order, p);
    end
    write_ctrl(CTRL_ENABLE);
    feed_profiles = '{0, 1, 2, 3, 4};
    feed_hit_percent = 85;
    feeding = 1'b1;
    fork
      feeder();
    join_none

    deparser_stall = 1'b1;
    wait_window_full();
    wait_clk(1000);
    deparser_stall = 1'b0;
    deparser_ready_percent = 50;
    parser_idle_percent = 10;
    wait_departed(450, 30000);
    deparser_stall = 1'b1;
    wait_window_full();
    wait_clk(300);
    deparser_stall = 1'b0;
    for (int phase = 0; phase < 6; phase++) begin
      deparser_ready_percent = 20 + 15 * phase;
      parser_idle_percent = phase % 2 == 0 ? 0 : 30;
      wait_departed(departed_total + 80, 30000);
    end
    feeding = 1'b0;
    wait_drain(20000);
    if (departed_total < 3 * SEQUENCE_SPAN) fail("sequence numbers did not wrap three times");
    check_counters("after backpressure");
  endtask

  // LOOKUP COUNTS
  task run_counts();
    logic [7:0] tables[$];
    logic [7:0] order[LOOKUPS];
    int profiles[$];
    longint start_cycle;
    int start_count;
    run_limit_ns = 80000.0;
    start_run();
    tables = '{8'h11, 8'h22, 8'h33, 8'h44};
    populate(tables, 3, 1'b0);
    for (int p = 0; p < PROFILES; p++) begin
      for (int k = 0; k < LOOKUPS; k++) order[k] = base_tables[(k + p) % LOOKUPS];
      load_workload_profile(p, order, p);
    end
    write_ctrl(CTRL_ENABLE);

    // Zero-lookup packets at full rate
    profiles = '{0};
    push_packets(700, profiles, 90, -1);
    wait_departed(100, 20000);
    start_cycle = cycle;
    start_count = departed_total;
    wait_departed(600, 20000);
    $display("FIGURE zero_lookup_packets_per_kcycle %0d",
             longint'(departed_total - start_count) * 1000 / (cycle - start_cycle));
    wait_drain(20000);
    check_counters("after zero-lookup packets");
    apb_expect(ADDR_RETRY_COUNT, 32'h0, "RETRY_COUNT without lookups");

    // One packet at a time: misses but no contention, so RETRY_COUNT stays 0
    // The single packets take the reorder index through a whole lap with the buffer otherwise
    // empty. A vector that a chain stage sends again after its drain then leaves a second time.
    profiles = '{4};
    for (int n = 0; n < ROB_WINDOW + 16; n++) begin
      push_packets(1, profiles, 50, -1);
      wait_drain(2000);
    end
    check_counters("after single packets");
    apb_expect(ADDR_RETRY_COUNT, 32'h0, "RETRY_COUNT with one packet at a time");

    // Every count from 1 to 7; 5 to 7 act as 4
    profiles = '{1, 2, 3, 4, 5, 6, 7, 0};
    parser_idle_percent = 10;
    deparser_ready_percent = 75;
    push_packets(500, profiles, 85, -1);
    wait_drain(30000);
    check_counters("after counts");
  endtask

  // FIELD ORDER
  // Every entry keys first on a byte whose low three bits give another lookup count than the
  // profile's, so an entry write that also took the count would change the packets.
  function entry_t entry_apart_from(int k, logic [7:0] table_id, int count);
    entry_t value;
    do value = workload_entry(k, table_id); while (lookup_count(value[2:0]) == count);
    return value;
  endfunction

  task run_fields();
    logic [7:0] tables[$];
    entry_t layout[LOOKUPS];
    int counts[PROFILES];
    int profiles[$];
    run_limit_ns = 60000.0;
    start_run();
    tables = '{8'h11, 8'h22, 8'h33, 8'h44};
    populate(tables, 3, 1'b0);

    // Profile 0 first, so that all later writes follow its entry 2
    for (int k = 0; k < LOOKUPS; k++) layout[k] = workload_entry(k, base_tables[k]);
    load_profile(0, layout, 3);

    // Counts written before the entries
    counts = '{3, 4, 3, 2, 1, 7, 3, 4};
    for (int p = 1; p < PROFILES; p++) begin
      for (int k = 0; k < LOOKUPS; k++) begin
        layout[k] = entry_apart_from(k, base_tables[(k + p) % LOOKUPS], lookup_count(3'(counts[p])));
      end
      load_profile(p, layout, counts[p], 1'b1);
    end
    write_ctrl(CTRL_ENABLE);

    // Profile 0 packets aim every lookup at a hit, so a changed entry 2 changes the vector
    profiles = '{0};
    push_packets(64, profiles, 100, -1);
    wait_drain(20000);
    check_counters("after profile 0");

    profiles = '{1, 2, 3, 4, 5, 6, 7};
    parser_idle_percent = 10;
    deparser_ready_percent = 80;
    push_packets(140, profiles, 90, -1);
    wait_drain(20000);
    check_counters("after count-first profiles");
  endtask

  // RANDOM PROFILES
  // Lookup k steers with key bytes at two byte positions of its own that no earlier key
  // reads and no earlier merge writes; everything else is random.
  function void random_layout(logic [7:0] tables[$], output entry_t layout[LOOKUPS]);
    int steer[2 * LOOKUPS];
    bit later_steer[VECTOR_BYTES];
    int offsets[KEY_BYTES];
    logic [7:0] mask;
    int merge_offset;
    int candidate;
    bit used;
    for (int i = 0; i < 2 * LOOKUPS; i++) begin
      forever begin
        candidate = 1 + content.below(VECTOR_BYTES - 1);
        used = 1'b0;
        for (int j = 0; j < i; j++) if (steer[j] == candidate) used = 1'b1;
        if (!used) break;
      end
      steer[i] = candidate;
    end
    for (int k = 0; k < LOOKUPS; k++) begin
      foreach (later_steer[i]) later_steer[i] = 1'b0;
      for (int m = k; m < LOOKUPS; m++) begin
        later_steer[steer[2 * m]] = 1'b1;
        later_steer[steer[2 * m + 1]] = 1'b1;
      end
      offsets[0] = steer[2 * k];
      offsets[1] = steer[2 * k + 1];
      for (int j = 2; j < KEY_BYTES; j++) begin
        do candidate = content.percent(20) ? 0 : content.below(VECTOR_BYTES); while (later_steer[candidate]);
        offsets[j] = candidate;
      end
      merge_offset = content.below(VECTOR_BYTES);
      mask = 8'(content.next());
      later_steer[steer[2 * k]] = 1'b0;
      later_steer[steer[2 * k + 1]] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (later_steer[(merge_offset + i) % VECTOR_BYTES]) mask[i] = 1'b0;
      end
      layout[k] = make_entry(offsets, tables[content.below(tables.size())], merge_offset, mask);
    end
  endfunction

  // CLEARED MASK BITS
  function bit is_key_byte(entry_t value, int position);
    for (int j = 0; j < KEY_BYTES; j++) if (key_offset(value, j) == position) return 1'b1;
    return 1'b0;
  endfunction

  // New actions for a bucket of two ways, with no action byte equal to a key byte of its way, so
  // that a merge through a cleared mask bit onto a key byte changes it.
  task rewrite_actions_apart_from_keys(int index);
    bucket_t word;
    tag_t tag;
    action_t actions[2];
    bit clash;
    word = model.bucket[index];
    for (int way = 0; way < 2; way++) begin
      tag = way_tag(word, way);
      for (int i = 0; i < 8; i++) begin
        do begin
          actions[way][8 * i +: 8] = 8'(content.next());
          clash = 1'b0;
          for (int j = 0; j < KEY_BYTES; j++) if (actions[way][8 * i +: 8] == tag[8 * j +: 8]) clash = 1'b1;
        end while (clash);
      end
    end
    write_bucket(index, make_bucket(way_tag(word, 0), actions[0], way_tag(word, 1), actions[1]));
  endtask

  // One hit for each tile. Every byte under a cleared mask bit that no key byte fixes is set to the
  // complement of its action byte, so a write through any cleared bit changes the vector.
  task push_cleared_bit_packets(int profile);
    vector_t packet;
    entry_t value;
    tag_t tag;
    action_t action;
    int position;
    value = layouts[profile][0];
    for (int n = 0; n < TILES; n++) begin
      if (!make_packet(profile, 1, 100, -1, packet)) fail($sformatf("stimulus fault: no hit for profile %0d", profile));
      tag = extract_tag(packet, value);
      if (!compare(model.bucket[bucket_index(tag)], tag, action)) begin
        fail($sformatf("stimulus fault: profile %0d misses", profile));
      end
      for (int i = 0; i < 8; i++) begin
        position = (merge_offset_of(value) + i) % VECTOR_BYTES;
        if (!mask_of(value)[i] && !is_key_byte(value, position)) packet[8 * position +: 8] = ~action[8 * i +: 8];
      end
      source.push_back(packet);
    end
  endtask

  // Core resets of two to four rising clk edges while every tile runs lookups, each followed by the
  // profile reload and traffic that the scoreboard checks. Profiles 0 to 3 take random layouts with
  // one to four lookups.
  task lookup_traffic_resets(logic [7:0] tables[$]);
    entry_t layout[LOOKUPS];
    real starts[6];
    real widths[6];
    starts = '{0.3, 0.8, 0.2, 0.4, 0.3, 0.8};
    widths = '{1.9, 2.0, 2.5, 2.35, 3.3, 3.9};
    for (int p = 0; p < LOOKUPS; p++) begin
      random_layout(tables, layout);
      load_profile(p, layout, p + 1);
    end
    feed_profiles = '{0, 1, 2, 3};
    feed_hit_percent = 75;
    parser_idle_percent = 0;
    deparser_ready_percent = 100;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    foreach (widths[i]) begin
      wait_departed(departed_total + 100, 20000);
      pulse_core_reset(starts[i], widths[i], 1'b0);
      wait_core_ready();
      for (int p = 0; p < LOOKUPS; p++) load_profile(p, layouts[p], p + 1);
      write_ctrl(CTRL_ENABLE);
    end
    wait_departed(departed_total + 150, 20000);
    feeding = 1'b0;
    wait_drain(20000);
    check_counters("after core resets in lookup traffic");
  endtask

  task run_random();
    logic [7:0] tables[$];
    entry_t layout[LOOKUPS];
    int profiles[$];
    tag_t tags[2];
    int index;
    int sweep_buckets[KEY_BYTES];
    int setting;
    run_limit_ns = 80000.0;
    start_run();
    tables = '{8'h21, 8'h42, 8'h84, 8'h18, 8'h7E};
    populate(tables, 3, 1'b0);
    for (int p = 0; p < PROFILES; p++) begin
      random_layout(tables, layout);
      load_profile(p, layout, p % 2 == 1 ? 4 + content.below(4) : content.below(8));
    end
    write_ctrl(CTRL_ENABLE);
    feed_profiles = '{0, 1, 2, 3, 4, 5, 6, 7};
    feed_hit_percent = 75;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      parser_idle_percent = content.below(50);
      deparser_ready_percent = 40 + content.below(61);
      wait_departed(departed_total + 70, 20000);
      if (phase == 3) begin
        write_ctrl(32'h0);
        wait_clk(300);
        write_ctrl(CTRL_ENABLE);
      end
    end
    feeding = 1'b0;
    wait_drain(20000);
    check_counters("after random profiles");
    lookup_traffic_resets(tables);

    // Merge sweep: single-lookup profiles 0-6 take every merge offset with a full mask, then
    // random offsets and masks. Profile p keys on byte 0 in key byte p, and has a table whose
    // two keys agree with the profile bits there and differ in bit 7, so those lookups can hit.
    // Packets go in blocks of eight of one profile, one for each tile under round-robin
    // dispatch. Even rounds run light, which keeps the low threads busy. Odd rounds aim every
    // lookup at bank 5 and add blocks of four-lookup packets of profile 7, so that contention
    // fills every thread.
    write_ctrl(32'h0);
    for (int p = 0; p < KEY_BYTES; p++) begin
      do begin
        tags[0] = content.next();
        tags[0][63:56] = 8'hB0 + 8'(p);
        tags[0][8 * p +: 3] = 3'(p);
        index = bucket_index(tags[0]);
      end while (index / BUCKETS_PER_BANK != 5 || is_populated[index] || model.bucket_written[index]);
      tags[1] = tags[0] ^ neutral_pair(p < 5 ? 8 * p + 7 : 8 * p - 4);
      write_bucket(index, make_bucket(tags[0], content.next(), tags[1], content.next()));
      mark_populated(index);
      sweep_buckets[p] = index;
    end
    refresh_entries();
    write_ctrl(CTRL_ENABLE);
    for (int k = 0; k < LOOKUPS; k++) layout[k] = workload_entry(k, tables[k]);
    load_profile(7, layout, 4);
    deparser_ready_percent = 100;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < KEY_BYTES; p++) begin
        layout[0] = region_entry(p % LOOKUPS, 8'hB0 + 8'(p), 1'b1, round < 5 ? (7 * round + p) % 32 : content.below(32),
                                 round < 5 ? 8'hFF : 8'(content.next()));
        layout[0][5 * p +: 5] = 5'd0;
        write_profile_field(p, 0, layout[0]);
        write_profile_field(p, COUNT_FIELD, entry_t'(1));
      end
      parser_idle_percent = round % 2 == 0 ? 60 : 0;
      for (int block = 0; block < (round % 2 == 0 ? 2 : 4) * KEY_BYTES; block++) begin
        if (round % 2 == 1) push_packets(TILES, '{7}, 90, 5);
        push_packets(TILES, '{block % KEY_BYTES}, 95, round % 2 == 0 ? -1 : 5, 1);
      end
      wait_drain(20000);
    end
    check_counters("after the merge sweep");

    // Cleared-bit rounds: every merge offset with masks 55 and AA, seven settings a round, so that
    // each mask bit at each offset is clear in one hit and set in another. Each block of one packet
    // a tile starts on the empty array behind zero to three laps of four-lookup leads, one a tile
    // per lap. A lead holds its thread for over 32 cycles and the laps come 8 cycles apart, so the
    // block takes thread round mod 4 in every tile.
    foreach (sweep_buckets[p]) rewrite_actions_apart_from_keys(sweep_buckets[p]);
    parser_idle_percent = 0;
    for (int round = 0; round < 10; round++) begin
      for (int p = 0; p < KEY_BYTES; p++) begin
        setting = (KEY_BYTES * round + p) % 64;
        layout[0] = region_entry(p % LOOKUPS, 8'hB0 + 8'(p), 1'b1, setting / 2, setting % 2 == 0 ? 8'h55 : 8'hAA);
        layout[0][5 * p +: 5] = 5'd0;
        write_profile_field(p, 0, layout[0]);
      end
      for (int p = 0; p < KEY_BYTES; p++) begin
        push_packets((round % 4) * TILES, '{7}, 90, -1);
        push_cleared_bit_packets(p);
        wait_drain(20000);
      end
    end
    check_counters("after the cleared-bit rounds");
  endtask

  // RUN SELECTION
  task run();
    $display("run %s seed %0d clk %0.3f ns apb_clk %0.3f ns", test_name, seed, clk_period, apb_period);
    fork
      watchdog();
    join_none
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "contention": run_contention();
      "apb": run_apb();
      "update": run_update();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "backpressure": run_backpressure();
      "counts": run_counts();
      "random": run_random();
      "fields": run_fields();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  endtask
endclass

module mae_array_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  real clk_period = 1.0;
  real apb_period = 10.0;
  string test_name = "workload";
  int seed = 1;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock keeps a phase that never meets a core edge; it differs between runs.
  initial begin
    string name;
    int phase;
    name = "workload";
    phase = 0;
    if ($value$plusargs("test=%s", name)) begin
    end
    for (int i = 0; i < name.len(); i++) phase += int'(name[i]);
    #(2.35 + 0.1 * (phase % 10) + 1.0 * ((phase / 10) % 5));
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // DESIGN
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic prs_valid = 1'b0;
  logic prs_ready;
  logic [255:0] prs_data = '0;
  logic dps_valid;
  logic dps_ready = 1'b1;
  logic [255:0] dps_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mae_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .prs_valid(prs_valid),
    .prs_ready(prs_ready),
    .prs_data(prs_data),
    .dps_valid(dps_valid),
    .dps_ready(dps_ready),
    .dps_data(dps_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH
  mae_array_tb_clocks clocks (
    .clk(clk),
    .apb_clk(apb_clk)
  );

  mae_array_bench bench = new(clocks);

  always @(posedge clk) begin
    bench.sample_clk(prs_ready, dps_valid, dps_data);
  end

  always @(negedge clk) begin
    bench.drive();
    prs_valid = bench.prs_valid;
    prs_data = bench.prs_data;
    dps_ready = bench.dps_ready;
  end

  always @(prs_ready or dps_valid) begin
    bench.observe(prs_ready, dps_valid);
  end

  always @(posedge apb_clk) begin
    bench.sample_apb(apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr, apb_prdata);
  end

  initial begin
    forever begin
      @(bench.reset_change);
      rst_n = bench.rst_n;
      apb_rst_n = bench.apb_rst_n;
      if (!apb_rst_n) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  end

  // APB MASTER
  // One access at a time; the bench posts it and waits for complete_id.
  initial begin
    int done_before;
    int waited;
    forever begin
      wait (bench.request_id != bench.complete_id);
      if ($realtime != bench.apb_free_time) @(negedge apb_clk);
      bench.apb_abort = 1'b0;
      done_before = bench.apb_done_count;
      bench.access_start_time = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = bench.request_write;
      apb_paddr = bench.request_address;
      apb_pwdata = bench.request_write ? bench.request_data : 32'(bench.traffic.next());
      @(negedge apb_clk);
      apb_penable = 1'b1;
      bench.result_aborted = 1'b0;
      waited = 0;
      forever begin
        @(negedge apb_clk);
        if (bench.apb_abort) begin
          bench.result_aborted = 1'b1;
          break;
        end
        if (bench.apb_done_count != done_before) break;
        waited++;
        if (waited > 1000) begin
          bench.fail($sformatf("APB access to %h never completed", bench.request_address));
          break;
        end
      end
      bench.result_data = bench.apb_done_data;
      bench.result_error = bench.apb_done_error;
      if (!bench.result_aborted) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      bench.apb_free_time = $realtime;
      bench.complete_id = bench.request_id;
    end
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    bench.configure(test_name, seed, clk_period, apb_period);
    bench.run();
  end

endmodule
