// ---------------------------------------------------------------------------
// cluster_timer_tests.svh : test sequences of the top-level testbench
// ---------------------------------------------------------------------------

// ============================================================================
// Common steps
// ============================================================================

// send one event and wait until its records are in
task automatic run_event(hit_event hit_group, int limit_cycles = 20000);
  longint start;
  send_event(hit_group);
  start = cycle;
  while (!hit_group.closed && cycle - start < limit_cycles)
    wait_cycles(8);
  if (!hit_group.closed)
    fail($sformatf("event %s did not complete within %0d cycles", hit_group.name, limit_cycles));
  wait_cycles(32);
endtask

function automatic hit_event straight_track(string name, int row, int first_column, int length, int centre, int bin_set);
  hit_event hit_group;
  int       pixels[$];
  hit_group = new_event(name);
  for (int i = 0; i < length; i++) begin
    if (first_column + i * model.direction < 0 || first_column + i * model.direction > 15)
      break;
    pixels.push_back(16 * row + first_column + i * model.direction);
  end
  add_track(hit_group, pixels, centre, bin_set);
  return hit_group;
endfunction

// pixels that no open event uses
function automatic bit pixels_free(int pixels[$]);
  foreach (pixels[i])
    if (pixel_busy_until[pixels[i]] > cycle)
      return 0;
  foreach (open_events[e]) begin
    if (open_events[e].closed || open_events[e].abandoned)
      continue;
    foreach (open_events[e].data[h])
      foreach (pixels[i])
        if (pixel_of(open_events[e].lane[h], open_events[e].data[h][6:0]) == pixels[i])
          return 0;
  end
  return 1;
endfunction

function automatic void random_track(int wander, int max_length, output int pixels[$]);
  int row;
  int column;
  row    = random_range(0, 15);
  column = (random_range(0, 2) == 0) ? random_range(0, 15) : ((model.direction > 0) ? 0 : 15);
  track_pixels(row, column, random_range(1, max_length), wander, pixels);
endfunction

// With no hits, windows last WINDOW_LEN + 1 cycles or a little more.
task automatic check_window_rate(int cycles);
  longint count_start;
  longint count_end;
  read_counter(REG_WINDOW_COUNT, count_start);
  wait_cycles(cycles);
  read_counter(REG_WINDOW_COUNT, count_end);
  if (count_end - count_start > cycles / (cfg_window_len + 1) + 2)
    fail($sformatf("%0d swaps in %0d idle cycles with WINDOW_LEN %0d", count_end - count_start, cycles,
                   cfg_window_len));
endtask

// ============================================================================
// workload: sustained full hit rate, 16-pixel clusters
// ============================================================================

// Track j runs through rows j and j^1 in turn, so the 16 tracks cover the
// grid once and each track loads two lanes. Every round repeats the same
// hits: at full rate a window outlasts 256 cycles, so some pixels arrive
// twice in one window, and identical repeats keep every record predictable.
hit_event workload_pattern[$];

function automatic void workload_round();
  hit_event hit_group;
  int       pixels[$];
  int       order[8];
  order = '{0, 1, 4, 5, 8, 9, 12, 13};
  if (workload_pattern.size() == 0) begin
    for (int k = 0; k < 8; k++) begin
      for (int stream = 0; stream < 2; stream++) begin
        int track;
        track = order[k] + 2 * stream;
        pixels.delete();
        for (int column = 0; column < 16; column++)
          pixels.push_back(16 * (track ^ (column & 1)) + column);
        hit_group = new_event($sformatf("workload_track%0d", track));
        add_track(hit_group, pixels, next_time(event_spacing()), 2);
        workload_pattern.push_back(hit_group);
      end
    end
  end
  foreach (workload_pattern[i]) begin
    hit_group = new_event(workload_pattern[i].name);
    hit_group.lane        = workload_pattern[i].lane;
    hit_group.data        = workload_pattern[i].data;
    hit_group.accepted_at = workload_pattern[i].accepted_at;
    send_event(hit_group);
  end
endfunction

task automatic test_workload();
  int        pixels[$];
  bit [31:0] id;
  int        engines;
  longint    start_cycle;
  longint    interval;
  real       start_ns;
  real       end_ns;
  int        window_len;
  int        window_limit;

  all_pixels(pixels);
  if (!$value$plusargs("window_len=%d", window_len))
    window_len = 256;
  if (!$value$plusargs("window_limit=%d", window_limit))
    window_limit = 2000;
  configure(window_len, window_limit, 64, 16, 0, 64, 1, pixels, 2);
  ahb_read(REG_ID, id);

  // which hits are repeats depends on the swap cycles
  repeats_known = 0;
  engines = id[7:0];

  // start-up
  workload_round();
  workload_round();
  wait_cycles(600);

  // sustained interval
  start_cycle         = cycle;
  start_ns            = $realtime;
  hits_in_interval    = 0;
  records_in_interval = 0;
  measuring           = 1;
  check_ready_high    = 1;
  while (cycle - start_cycle < 4000) begin
    if (lane_queue[0].size() < 80 || lane_queue[2].size() < 80)
      workload_round();
    wait_cycles(16);
    if (lane_queue[0].size() == 0 || lane_queue[1].size() == 0 ||
        lane_queue[2].size() == 0 || lane_queue[3].size() == 0)
      fail("workload lane queue ran empty");
  end
  measuring        = 0;
  check_ready_high = 0;
  interval         = cycle - start_cycle;
  end_ns           = $realtime;

  $display("FIGURE workload_start_ns %0.1f", start_ns);
  $display("FIGURE workload_end_ns %0.1f", end_ns);
  $display("FIGURE engines %0d", engines);
  $display("FIGURE lane_hits_per_kcycle %0.1f", 1000.0 * hits_in_interval / interval);
  $display("FIGURE clusters_per_kcycle %0.2f", 1000.0 * records_in_interval / interval);
  $display("FIGURE cycles %0d", interval);

  if (engines < 1 || engines > 3)
    fail($sformatf("ID reports %0d engines", engines));
  if (hits_in_interval < 2 * interval - 8)
    fail($sformatf("%0d hits accepted in %0d cycles, below one per two cycles per lane",
                   hits_in_interval, interval));
  if (records_in_interval == 0)
    fail("no cluster records in the sustained interval");

  // Rounds that fell on pixels already written in their window give no
  // records, so the missing ones are not held against DROP_COUNT.
  repeats_known = 0;
  drain(2000, 60000);
  void'(missing_records(1));
  check_counters(1, 0);
endtask

// ============================================================================
// idle: configured, running, no hits
// ============================================================================

task automatic test_idle();
  int        pixels[$];
  longint    windows;
  bit [31:0] status;

  configure(1024, 4096, 64, 16, 0, 64, 1, pixels, 2);
  wait_cycles(200);
  check_ready_high = 1;
  $display("FIGURE idle_start_ns %0.1f", $realtime);
  wait_cycles(4000);
  $display("FIGURE idle_end_ns %0.1f", $realtime);
  check_ready_high = 0;

  read_status(status);
  if (!status[STATUS_CAL_VALID] || status[STATUS_PENDING] || status[STATUS_COPY_BUSY])
    fail($sformatf("STATUS %h while idle", status));
  read_counter(REG_WINDOW_COUNT, windows);
  if (windows < 3 || windows > 5)
    fail($sformatf("WINDOW_COUNT %0d after about 4300 idle cycles of 1025-cycle windows", windows));
  finish_traffic(0, 100, 1000);
endtask

// ============================================================================
// ahb: register map, responses, SRAM access, counters
// ============================================================================

task automatic test_ahb();
  bit [31:0] value;
  bit [31:0] written[$];
  int        pixels[$];
  int        addresses[$];
  bit [15:0] bad_addresses[$];
  bit [15:0] rw_address[6];
  bit [31:0] rw_mask[6];
  bit [15:0] ro_address[$];
  hit_event  hit_group;

  // reset values
  ahb_read(REG_ID, value);
  if (value[31:16] != 16'h5443 || value[15:8] != 8'h01 || value[7:0] < 1 || value[7:0] > 3)
    fail($sformatf("ID reads %h", value));
  ahb_check(REG_CTRL, 0);
  ahb_check(REG_STATUS, 0);
  ahb_check(REG_COMMIT, 0);
  ahb_check(REG_WINDOW_LEN, 1024);
  ahb_check(REG_WINDOW_LIMIT, 4096);
  ahb_check(REG_GRACE, 64);
  ahb_check(REG_TIME_WINDOW, 16);
  ahb_check(REG_SEED_THRESHOLD, 0);
  ahb_check(REG_POS_THRESHOLD, 64);
  ahb_check(REG_CLEAR, 0);
  for (bit [15:0] address = REG_HIT_COUNT; address <= REG_WINDOW_COUNT; address += 4)
    ahb_check(address, 0);

  // read-write fields; unused bits read as zero
  rw_address = '{REG_WINDOW_LEN, REG_WINDOW_LIMIT, REG_GRACE, REG_TIME_WINDOW, REG_SEED_THRESHOLD, REG_POS_THRESHOLD};
  rw_mask    = '{32'hffff, 32'hffff, 32'hff, 32'hffff, 32'h1fff, 32'hffff};
  foreach (rw_address[i]) begin
    ahb_write(rw_address[i], 32'hffff_ffff);
    ahb_check(rw_address[i], rw_mask[i]);
    ahb_write(rw_address[i], 32'h5a5a_a5a5);
    ahb_check(rw_address[i], 32'h5a5a_a5a5 & rw_mask[i]);
  end
  ahb_write(REG_CTRL, 32'hffff_fffe);
  ahb_check(REG_CTRL, 32'h2);
  ahb_write(REG_CTRL, 0);
  ahb_check(REG_CTRL, 0);

  // read-only registers ignore writes
  ro_address = {REG_ID, REG_STATUS, REG_HIT_COUNT, REG_REPEAT_COUNT, REG_CLUSTER_COUNT, REG_WINDOW_COUNT};
  ahb_read(REG_ID, value);
  ahb_write(REG_ID, ~value);
  ahb_check(REG_ID, value);
  foreach (ro_address[i]) begin
    if (ro_address[i] == REG_ID)
      continue;
    ahb_write(ro_address[i], 32'hffff_ffff);
    ahb_check(ro_address[i], 0);
  end

  // ERROR responses
  bad_addresses = {16'h0028, 16'h0038, 16'h0068, 16'h0ffc, 16'h1800, 16'h1ffc, 16'h3000, 16'h8000, 16'hfffc};
  foreach (bad_addresses[i]) begin
    ahb_read(bad_addresses[i], value, 1);
    ahb_write(bad_addresses[i], 32'h1234_5678, 1);
  end
  ahb_write(REG_GRACE, 21);
  ahb_transfer(1, REG_GRACE + 2, 99);
  if (!ahb_last_error)
    fail("unaligned write answered OKAY");
  ahb_transfer(1, REG_GRACE, 99, 3'd0);
  if (!ahb_last_error)
    fail("byte write answered OKAY");
  ahb_transfer(0, REG_GRACE, 0, 3'd1);
  if (!ahb_last_error)
    fail("halfword read answered OKAY");
  ahb_check(REG_GRACE, 21);

  // IDLE and BUSY transfers get a zero-wait OKAY
  for (int kind = 0; kind < 2; kind++) begin
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= REG_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_htrans <= kind[1:0];
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h1;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("htrans %0d not answered with a zero-wait OKAY", kind));
  end
  ahb_check(REG_CTRL, 0);

  // SRAM words against their read-back, before and after a commit
  for (int p = 0; p < 256; p += 7)
    pixels.push_back(p);
  set_registers(300, 3000, 64, 16, 0, 64, 1);
  load_pixels(pixels, 4);
  foreach (pixels[i]) begin
    int lane;
    int word;
    lane = pixel_lane(pixels[i]);
    word = pixel_word(pixels[i]);
    ahb_check(CAL_BASE + 16'h200 * lane + 8 * word, shadow_table.word[lane][2 * word]);
    ahb_check(CAL_BASE + 16'h200 * lane + 8 * word + 4, shadow_table.word[lane][2 * word + 1]);
    for (int bin = 0; bin < 4; bin++)
      ahb_check(DELAY_BASE + 16'h400 * lane + 4 * (4 * word + bin), model.delay_word[lane][4 * word + bin]);
  end
  commit_and_wait();

  // Delay words during a calibration copy. Only calibration accesses wait
  // for the copy, so these are served at once, each read with its own word.
  ahb_write(REG_COMMIT, 1);
  wait_status(STATUS_COPY_BUSY, 1, 2000, "the calibration copy to start");
  addresses = {3 * 256 + 17, 3 * 256 + 18, 0 * 256 + 240, 2 * 256 + 99};
  foreach (addresses[i])
    write_delay(addresses[i] / 256, addresses[i] % 256, {16'(random_range(1, 200)), 16'(100 + i)});
  for (int round = 0; round < 2; round++)
    foreach (addresses[i])
      ahb_check(DELAY_BASE + 16'h400 * (addresses[i] / 256) + 4 * (addresses[i] % 256),
                model.delay_word[addresses[i] / 256][addresses[i] % 256]);
  read_status(value);
  if (!value[STATUS_COPY_BUSY])
    fail("the calibration copy ended during the delay accesses, so the case was not reached");
  active_table = shadow_table.copy();
  table_history.push_back(active_table);
  wait_status(STATUS_COPY_BUSY, 0, 20000, "the calibration copy to end");

  clear_counters();
  set_run(1);
  foreach (pixels[i]) begin
    int lane;
    int word;
    lane = pixel_lane(pixels[i]);
    word = pixel_word(pixels[i]);
    ahb_check(CAL_BASE + 16'h200 * lane + 8 * word, active_table.word[lane][2 * word]);
  end

  // SRAM access during traffic; a shadow write leaves the active set alone
  write_calibration(pixel_lane(pixels[0]), 2 * pixel_word(pixels[0]), 32'h0100_0123);
  for (int round = 0; round < 6; round++) begin
    foreach (pixels[i]) begin
      hit_group = new_event("ahb_pixel");
      add_pixel(hit_group, pixels[i], next_time(event_spacing()), random_diff(4), random_range(0, 2047),
                random_range(0, 2047), random_range(0, 15));
      send_event(hit_group);
    end
    for (int k = 0; k < 12; k++) begin
      int lane;
      int address;
      lane    = random_range(0, 3);
      address = random_range(0, 255);
      if (model.delay_written[lane][address]) begin
        ahb_check(DELAY_BASE + 16'h400 * lane + 4 * address, model.delay_word[lane][address]);
      end else begin
        write_delay(lane, address, delay_value());
        ahb_check(DELAY_BASE + 16'h400 * lane + 4 * address, model.delay_word[lane][address]);
      end
    end
    ahb_check(CAL_BASE + 16'h200 * pixel_lane(pixels[0]) + 8 * pixel_word(pixels[0]), 32'h0100_0123);

    // the next round takes the same pixels, so it waits for this one
    drain(600, 20000);
  end
  finish_traffic(0, 2000, 40000);

  // CLEAR zeroes every counter but WINDOW_COUNT
  ahb_read(REG_WINDOW_COUNT, value);
  written.push_back(value);
  ahb_write(REG_CLEAR, 32'h1);
  for (bit [15:0] address = REG_HIT_COUNT; address < REG_WINDOW_COUNT; address += 4)
    ahb_check(address, 0);
  ahb_read(REG_WINDOW_COUNT, value);
  if (value < written[0] || value == 0)
    fail($sformatf("WINDOW_COUNT %0d after CLEAR, %0d before", value, written[0]));
  ahb_check(REG_COMMIT, 0);
endtask

// ============================================================================
// random: constrained-random traffic against the model
// ============================================================================

task automatic test_random();
  int       pixels[$];
  int       noise[$];
  hit_event hit_group;
  int       window_len;
  int       window_limit;
  int       events;
  int       tries;
  int       channel;

  window_len          = random_range(150, 600);
  window_limit        = window_len + random_range(300, 1500);
  weight_zero_percent = 4;
  all_pixels(pixels);
  configure(window_len, window_limit, random_range(80, 120), random_range(12, 24),
            random_range(0, 700), 64, (random_range(0, 1) == 0) ? 1 : -1, pixels, 4);
  ready_percent = random_range(50, 100);
  $display("random: window %0d limit %0d direction %0d ready %0d%%", window_len, window_limit,
           model.direction, ready_percent);

  events = 0;
  tries  = 0;
  while (events < 70 && tries < 4000) begin
    tries++;
    random_track(30, 16, pixels);
    if (!pixels_free(pixels)) begin
      wait_cycles(4);
      continue;
    end
    hit_group = new_event("random");
    add_track(hit_group, pixels, next_time(event_spacing()), 4);

    // a repeated end, a one-ended pixel, a lone weak pixel
    if (random_range(0, 9) == 0) begin
      int index;
      index = random_range(0, hit_group.data.size() - 1);
      hit_group.lane.push_back(hit_group.lane[index]);
      hit_group.data.push_back(hit_group.data[index] ^ (40'h1 << 30));
      hit_group.accepted_at.push_back(-1);
    end
    if (random_range(0, 7) == 0) begin
      random_track(0, 1, noise);
      if (pixels_free(noise) && !(noise[0] inside {pixels})) begin
        add_end(hit_group, noise[0], random_range(0, 1), time_base + random_range(-5, 5), 500, 0);
        pixel_busy_until[noise[0]] = cycle + 3 * (window_limit + 400);
      end
    end
    send_event(hit_group);
    events++;
    wait_cycles(random_range(0, 60));
    while (lanes_pending() > 12)
      wait_cycles(8);
  end
  if (events < 70)
    fail($sformatf("only %0d random events placed", events));
  finish_traffic(1, 3000, 100000);
endtask

// ============================================================================
// edges: grid edges, the cap, seed rules, one-ended and stale pixels
// ============================================================================

task automatic test_edges();
  int        pixels[$];
  hit_event  hit_group;
  hit_event  first;
  hit_event  second[2];
  int        centre;
  bit        same_bank;

  all_pixels(pixels);
  configure(200, 4000, 64, 16, 300, 64, 1, pixels, 4);

  // row 0 to column 15, with close pixels past each edge
  centre = next_time(event_spacing());
  hit_group = straight_track("edge_row0", 0, 0, 16, centre, 4);
  add_track(hit_group, {16 * 15 + 1, 16 * 15 + 2}, centre, 4);
  add_track(hit_group, {16 * 4 + 0, 16 * 5 + 0}, centre, 4);
  run_event(hit_group);

  // row 15, and a track that ends at the bottom edge
  centre = next_time(event_spacing());
  hit_group = straight_track("edge_row15", 15, 0, 16, centre, 4);
  add_track(hit_group, {16 * 0 + 3, 16 * 0 + 4}, centre, 4);
  run_event(hit_group);
  centre = next_time(event_spacing());
  hit_group = new_event("edge_diagonal");
  add_track(hit_group, {16 * 12 + 2, 16 * 13 + 3, 16 * 14 + 4, 16 * 15 + 5, 16 * 15 + 6}, centre, 4);
  run_event(hit_group);

  // time differences of exactly TIME_WINDOW and one more, with zero offsets
  for (int column = 0; column < 4; column++) begin
    write_calibration(3, 2 * pixel_word(16 * 11 + column), 32'h0100_0000);
    write_calibration(3, 2 * pixel_word(16 * 11 + column) + 1, 32'h0100_0000);
  end
  commit_and_wait();
  centre = next_time(event_spacing());
  hit_group = new_event("window_edge");
  add_pixel(hit_group, 16 * 11 + 0, centre, 0, 900, 900, 0);
  add_pixel(hit_group, 16 * 11 + 1, centre + 16, 0, 900, 900, 0);
  add_pixel(hit_group, 16 * 11 + 2, centre + 32, 0, 900, 900, 0);
  add_pixel(hit_group, 16 * 11 + 3, centre + 49, 0, 900, 900, 0);
  run_event(hit_group);
  if (hit_group.received.size() != 2)
    fail("time differences of TIME_WINDOW and TIME_WINDOW + 1 did not give two clusters");

  // a 20-pixel track: 16 columns and four extra pixels
  centre = next_time(event_spacing());
  hit_group = straight_track("edge_cap", 8, 0, 16, centre, 4);
  add_pixel(hit_group, 16 * 9 + 3, centre + 9, 20, 900, 900, 0);
  add_pixel(hit_group, 16 * 7 + 6, centre + 9, 20, 900, 900, 0);
  add_pixel(hit_group, 16 * 9 + 9, centre + 9, 20, 900, 900, 0);
  add_pixel(hit_group, 16 * 7 + 12, centre + 9, 20, 900, 900, 0);
  run_event(hit_group);

  // weak first pixel: (5,3) is below the seed threshold
  centre = next_time(event_spacing());
  hit_group = straight_track("seed_weak", 5, 4, 7, centre, 4);
  add_pixel(hit_group, 16 * 5 + 3, centre, 20, 40, 40, 0);
  run_event(hit_group);

  // unrelated earlier pixel in front of the track
  centre = next_time(event_spacing());
  hit_group = straight_track("seed_unrelated", 5, 3, 8, centre, 4);
  add_pixel(hit_group, 16 * 4 + 2, centre + 400, 20, 900, 900, 0);
  run_event(hit_group);

  // first pixel strong but outside the time window of the second
  centre = next_time(event_spacing());
  hit_group = straight_track("seed_late", 5, 4, 7, centre, 4);
  add_pixel(hit_group, 16 * 5 + 3, centre + 100, 20, 900, 900, 0);
  run_event(hit_group);

  // one-ended pixel (5,5) inside a track
  centre = next_time(event_spacing());
  hit_group = straight_track("one_ended_a", 5, 3, 2, centre, 4);
  add_track(hit_group, {16 * 5 + 6, 16 * 5 + 7, 16 * 5 + 8}, centre, 4);
  add_end(hit_group, 16 * 5 + 5, 0, centre, 900, 0);
  run_event(hit_group);

  // Stale record: (9,6) complete in one window, absent later. A wide time
  // window would join it to a later track if growth read old bank words.
  ahb_write(REG_TIME_WINDOW, 2000);
  model.time_window = 2000;
  wait_cycles(100);
  centre = next_time(40000);
  first = new_event("stale_source");
  add_pixel(first, 16 * 9 + 6, centre, 20, 900, 900, 0);
  run_event(first);
  same_bank = 0;
  for (int k = 0; k < 2; k++) begin
    centre = next_time(1000);
    second[k] = new_event("stale_reader");
    add_track(second[k], {16 * 9 + 4, 16 * 9 + 5, 16 * 9 + 7, 16 * 9 + 8}, centre, 4);
    run_event(second[k]);
    if (second[k].received.size() > 0 && first.received_window.size() > 0 &&
        second[k].received_window[0][0] == first.received_window[0][0])
      same_bank = 1;
  end
  if (!same_bank)
    fail("stale-record case never reached the bank that held the old record");
  ahb_write(REG_TIME_WINDOW, 16);
  model.time_window = 16;
  next_time(40000);

  // d = -1: row 7 from column 15 down, close pixels past column 0
  set_run(0);
  cfg_direction   = -1;
  model.direction = -1;
  set_run(1);
  wait_cycles(100);
  centre = next_time(event_spacing());
  hit_group = straight_track("edge_reverse", 7, 15, 16, centre, 4);
  add_track(hit_group, {16 * 3 + 15, 16 * 11 + 15}, centre, 4);
  run_event(hit_group);
  centre = next_time(event_spacing());
  hit_group = straight_track("seed_weak_reverse", 10, 12, 6, centre, 4);
  add_pixel(hit_group, 16 * 10 + 13, centre, 20, 40, 40, 0);
  run_event(hit_group);

  // Every row from column 15 down, alone in its bank. Each pixel after the
  // first has a complete predecessor, so none of them may seed in pass 1.
  for (int row = 0; row < 16; row++) begin
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("reverse_row%0d", row));
    hit_group.exact = 1;
    for (int column = 15; column >= 0; column--)
      add_pixel(hit_group, 16 * row + column, centre + random_range(-3, 3), random_diff(4), 900, 900, 0);
    run_event(hit_group);
    if (hit_group.received.size() != 1 || hit_group.received[0][38:34] != 16)
      fail($sformatf("row %0d from column 15 with d = -1 did not give one 16-pixel cluster", row));
  end

  finish_traffic(0, 1000, 20000);
endtask

// ============================================================================
// wrap: pairs and clusters across the 18-bit time wrap
// ============================================================================

task automatic test_wrap();
  int       pixels[$];
  hit_event hit_group;

  for (int p = 0; p < 256; p++)
    if (pixel_column(p) < 10)
      pixels.push_back(p);
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 4);

  // a pair seven units apart across the wrap, as ends 262141 and 4
  write_calibration(1, 2 * pixel_word(16 * 5 + 2), 32'h0100_0000);
  write_calibration(1, 2 * pixel_word(16 * 5 + 2) + 1, 32'h0100_0000);
  commit_and_wait();
  hit_group = new_event("wrap_pair");
  add_end(hit_group, 16 * 5 + 2, 0, 262141, 700, 0);
  add_end(hit_group, 16 * 5 + 2, 1, 4, 700, 0);
  run_event(hit_group);
  hit_group = new_event("wrap_pair_reverse");
  add_end(hit_group, 16 * 5 + 2, 0, 5, 700, 0);
  add_end(hit_group, 16 * 5 + 2, 1, 262140, 700, 0);
  run_event(hit_group);

  // a calibration offset that takes a time below zero
  write_calibration(2, 2 * pixel_word(16 * 6 + 1), 32'h0100_fff0);
  commit_and_wait();
  hit_group = new_event("wrap_offset");
  add_end(hit_group, 16 * 6 + 1, 0, 6, 700, 0);
  add_end(hit_group, 16 * 6 + 1, 1, 20, 700, 0);
  run_event(hit_group);

  // a four-pixel cluster whose times cross the wrap
  hit_group = new_event("wrap_cluster");
  add_pixel(hit_group, 16 * 6 + 2, 262140, 10, 800, 800, 1);
  add_pixel(hit_group, 16 * 6 + 3, 262143, -12, 800, 800, 0);
  add_pixel(hit_group, 16 * 7 + 4, 1, 30, 800, 800, 0);
  add_pixel(hit_group, 16 * 7 + 5, 3, -30, 800, 800, 2);
  run_event(hit_group);

  // tracks whose times run through the wrap
  time_base = 262144 - 1500;
  for (int k = 0; k < 24; k++) begin
    random_track(30, 10, pixels);
    pixels = pixels.find(p) with (pixel_column(p) < 10);
    if (pixels.size() == 0)
      continue;
    hit_group = new_event("wrap_track");
    add_track(hit_group, pixels, next_time(event_spacing()), 4);
    run_event(hit_group);
  end
  finish_traffic(0, 1000, 20000);
endtask

// ============================================================================
// races: engines and the dispatcher on contested pixels
// ============================================================================

task automatic test_races();
  int       pixels[$];
  int       track[$];
  hit_event hit_group;
  int       centre;
  int       row;

  all_pixels(pixels);
  configure(300, 6000, 64, 16, 0, 64, 1, pixels, 2);

  // one 6-pixel track gives exactly one cluster
  hit_group = straight_track("single6", 6, 2, 6, next_time(event_spacing()), 2);
  hit_group.exact = 1;
  run_event(hit_group);
  if (hit_group.received.size() != 1 || hit_group.received[0][38:34] != 6)
    fail("6-pixel track did not give exactly one 6-pixel cluster");

  // converging tracks: (5,3) and (7,3) both reach (6,4)
  centre = next_time(event_spacing());
  hit_group = new_event("converge");
  add_track(hit_group, {16 * 5 + 3, 16 * 6 + 4, 16 * 6 + 5, 16 * 6 + 6, 16 * 6 + 7}, centre, 2);
  add_track(hit_group, {16 * 7 + 3}, centre, 2);
  run_event(hit_group);

  // a second track climbs into the first from k rows below
  for (int k = 2; k <= 6; k++) begin
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("merge_k%0d", k));
    track.delete();
    for (int column = 0; column < 12; column++)
      track.push_back(16 * 4 + column);
    add_track(hit_group, track, centre, 2);
    track.delete();
    row = 4 + k;
    for (int column = 0; row > 5; column++, row--)
      track.push_back(16 * row + column);
    add_track(hit_group, track, centre, 2);
    run_event(hit_group);
  end

  // parallel tracks apart in time: the engines collide on every G1
  for (int offset = 0; offset < 5; offset++) begin
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("parallel_offset%0d", offset));
    hit_group.exact = 1;
    for (int r = 0; r < 4; r++) begin
      track.delete();
      for (int column = (r == 1) ? offset : 0; column < 16; column++)
        track.push_back(16 * (4 + r) + column);
      add_track(hit_group, track, centre + 60 * r, 2);
    end
    run_event(hit_group);
  end

  // Two 16-pixel tracks alone in a bank grow on two engines at once. The
  // complete pixels in column 15 sit where a predecessor check that wraps
  // at the grid edge would look for column -1.
  for (int first_column = 0; first_column <= 2; first_column += 2) begin
    longint gap;
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("two_engines_column%0d", first_column));
    hit_group.exact = 1;
    for (int k = 0; k < 2; k++) begin
      track.delete();
      for (int column = first_column; column < 16; column++)
        track.push_back(16 * (4 + 6 * k) + column);
      add_track(hit_group, track, centre + 100 * k, 2);
    end
    if (first_column == 0)
      add_track(hit_group, {16 * 0 + 15, 16 * 1 + 15, 16 * 15 + 15, 16 * 5 + 15, 16 * 6 + 15, 16 * 7 + 15},
                centre + 400, 2);
    run_event(hit_group);
    gap = record_cycle_gap(hit_group, 14);
    $display("two tracks from column %0d: records %0d cycles apart", first_column, gap);
    if (engines_reported() >= 2 && gap > 40)
      fail($sformatf("two tracks from column %0d were grown one after the other (records %0d cycles apart)",
                     first_column, gap));
  end

  // many tracks in one window
  for (int round = 0; round < 4; round++) begin
    for (int k = 0; k < 8; k++) begin
      random_track(40, 16, track);
      if (!pixels_free(track))
        continue;
      hit_group = new_event("crowd");
      add_track(hit_group, track, next_time(event_spacing()), 2);
      send_event(hit_group);
      while (lanes_pending() > 0)
        wait_cycles(2);
    end
    drain(2000, 40000);
  end
  finish_traffic(0, 1000, 20000);
endtask

// ============================================================================
// swap: interlock, back-pressure and the grace period
// ============================================================================

// Single-pixel events whose two ends are spacing cycles apart, in blocks.
// Lanes 1 and 3 start a block later and lanes 2 and 3 one cycle later, so
// that a first end is accepted in every cycle and some pair always spans
// the swap.
task automatic pair_burst(int spacing, output int missing, output longint lost);
  int       per_block;
  hit_event pixel_event[4][$];
  hit_event hit_group;
  int       used[4];
  longint   lost_before;
  longint   start;
  int       centre;
  int       first_cycle[int];
  int       by_cycle[$];

  read_counter(REG_LOST_COUNT, lost_before);
  per_block = spacing / 2;
  hold_lanes = 1;
  for (int lane = 0; lane < 4; lane++) begin
    used[lane] = 0;
    pixel_event[lane].delete();
  end
  // Each lane takes one hit every two cycles from its start, so the cycle
  // of every first end is known. Times rise in that order, to keep every
  // new pixel past the boundary time.
  for (int block = 0; block < 48 / per_block; block++) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < per_block; k++) begin
        int row;
        int column;
        row    = 4 * ((used[lane] + k) / 16) + lane;
        column = (used[lane] + k) % 16;
        hit_group = new_event($sformatf("pair_d%0d", spacing));
        add_end(hit_group, 16 * row + column, 0, 0, 600, 0);
        add_end(hit_group, 16 * row + column, 1, 0, 600, 0);
        pixel_event[lane].push_back(hit_group);
        open_events.push_back(hit_group);
        first_cycle[hit_group.id] = 4 * block * per_block + 2 * k + ((lane % 2 == 1) ? spacing : 0) + lane / 2;
      end
      for (int k = 0; k < per_block; k++) begin
        queued_hit_t entry;
        entry.event_id = pixel_event[lane][used[lane] + k].id;
        entry.index    = 0;
        lane_queue[lane].push_back(entry);
      end
      for (int k = 0; k < per_block; k++) begin
        queued_hit_t entry;
        entry.event_id = pixel_event[lane][used[lane] + k].id;
        entry.index    = 1;
        lane_queue[lane].push_back(entry);
      end
      used[lane] += per_block;
    end
  end
  by_cycle.delete();
  foreach (first_cycle[id])
    by_cycle.push_back(id);
  by_cycle.sort(id) with (first_cycle[id]);
  foreach (by_cycle[n]) begin
    hit_group = event_table[by_cycle[n]];
    centre = next_time(event_spacing());
    hit_group.data[0][24:7] = centre;
    hit_group.data[1][24:7] = centre + 20;
  end
  for (int lane = 0; lane < 4; lane++)
    foreach (lane_queue[lane][q])
      lane_queue[lane][q].data = event_table[lane_queue[lane][q].event_id].data[lane_queue[lane][q].index];
  @(posedge clk_core);
  start = cycle + 2;
  lane_start_cycle[0] = start;
  lane_start_cycle[1] = start + spacing;
  lane_start_cycle[2] = start + 1;
  lane_start_cycle[3] = start + spacing + 1;
  hold_lanes = 0;
  drain(1500, 40000);
  for (int lane = 0; lane < 4; lane++)
    lane_start_cycle[lane] = 0;
  missing = missing_records(1);
  foreach (open_events[e]) begin
    $display("  no record: %s, ends accepted in cycles %0d and %0d", open_events[e].name,
             open_events[e].accepted_at[0], open_events[e].accepted_at[1]);
    open_events[e].abandoned = 1;
  end
  compact_events();
  read_counter(REG_LOST_COUNT, lost);
  lost = lost - lost_before;
  lost_expected += lost;
  $display("pairs %0d cycles apart: %0d pixels without a record, LOST_COUNT stepped by %0d",
           spacing, missing, lost);
endtask

// One two-pixel track per window in lane 0, P = (r, c) and Q = (r, c + 1),
// with the hits Q0, Q1, P0 and P1 in that order. Each track comes one cycle
// later in its window than the one before, so that P1 meets every cycle
// around the end of the grace period. While both pixels are in the old bank
// they give one record seeded at P, and once P1 misses the grace period P
// is lost and Q stays alone.
task automatic grace_end_sweep();
  localparam int SWEEP_LENGTH = 60;
  localparam int SWEEP_GRACE  = 4;
  hit_event sweep[$];
  int       q_pixel[$];
  hit_event hit_group;
  int       centre;
  int       row;
  int       column;
  int       missing;
  longint   lost_before;
  longint   lost;
  bit       reached;
  string    pattern;

  ahb_write(REG_WINDOW_LEN, SWEEP_LENGTH);
  ahb_write(REG_GRACE, SWEEP_GRACE);
  wait_cycles(200);
  read_counter(REG_LOST_COUNT, lost_before);

  // A window with no hits left over lasts SWEEP_LENGTH + 1 cycles, so a
  // step of one more moves the tracks by a cycle against the swaps.
  for (int k = 0; k < SWEEP_LENGTH + 6; k++) begin
    row    = 4 * (k % 4);
    column = 2 * ((k / 4) % 8);
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("grace_end%0d", k));
    add_end(hit_group, 16 * row + column + 1, 0, centre - 4, 800, 0);
    add_end(hit_group, 16 * row + column + 1, 1, centre + 16, 800, 0);
    add_end(hit_group, 16 * row + column, 0, centre - 10, 800, 0);
    add_end(hit_group, 16 * row + column, 1, centre + 10, 800, 0);
    send_event(hit_group);
    sweep.push_back(hit_group);
    q_pixel.push_back(16 * row + column + 1);
    wait_cycles(SWEEP_LENGTH + 2);
  end
  drain(1000, 20000);
  void'(missing_records(1));
  read_counter(REG_LOST_COUNT, lost);
  lost = lost - lost_before;
  lost_expected += lost;

  // A split pair leaves one pixel without a record. The last track that
  // kept P in the old bank is followed by the first that lost it.
  missing = 0;
  reached = 0;
  pattern = "";
  foreach (sweep[k]) begin
    bit together;
    bit p_lost;
    missing += 2;
    foreach (sweep[k].received[r])
      missing -= sweep[k].received[r][38:34];
    together = sweep[k].received.size() == 1 && sweep[k].received[0][38:34] == 2;
    p_lost   = sweep[k].received.size() == 1 && sweep[k].received[0][38:34] == 1 &&
               sweep[k].received[0][25:18] == 8'(q_pixel[k]);
    pattern = {pattern, together ? "t" : (p_lost ? "q" : $sformatf("%0d", sweep[k].received.size()))};
    if (k > 0 && p_lost && sweep[k - 1].received.size() == 1 && sweep[k - 1].received[0][38:34] == 2)
      reached = 1;
    sweep[k].abandoned = 1;
  end
  compact_events();
  $display("grace-end sweep (t one record, q P lost, else the record count): %s", pattern);
  if (missing != lost)
    fail($sformatf("grace-end sweep: %0d pixels without a record but LOST_COUNT stepped by %0d", missing, lost));
  if (!reached)
    fail("grace-end sweep: no track lost P right after one that kept it, so the last grace cycle was not met");

  ahb_write(REG_WINDOW_LEN, cfg_window_len);
  ahb_write(REG_GRACE, cfg_grace);
  wait_cycles(200);
endtask

task automatic test_swap();
  int       pixels[$];
  int       track[$];
  hit_event hit_group;
  int       missing;
  longint   lost;
  int       spacing[4];

  all_pixels(pixels);
  configure(100, 20000, 16, 16, 0, 64, 1, pixels, 2);

  // ends 2, 4 and G cycles apart stay together; G + 2 apart are lost
  spacing = '{2, 4, 16, 18};
  foreach (spacing[i]) begin
    pair_burst(spacing[i], missing, lost);
    if (spacing[i] <= 16 && (missing != 0 || lost != 0))
      fail($sformatf("ends %0d cycles apart: %0d pixels lost, LOST_COUNT +%0d", spacing[i], missing, lost));
    if (spacing[i] > 16 && lost == 0)
      fail($sformatf("ends %0d cycles apart across swaps never stepped LOST_COUNT", spacing[i]));
    if (missing != lost)
      fail($sformatf("%0d pixels without a record but LOST_COUNT stepped by %0d", missing, lost));
  end
  grace_end_sweep();
  check_counters(0, 0);

  // One-lane tracks back to back, so that swaps fall inside them. With one
  // lane busy at a time, the boundary time must come from that lane.
  ahb_write(REG_GRACE, 80);
  cfg_grace = 80;
  for (int lane = 0; lane < 4; lane++) begin
    for (int k = 0; k < 4; k++) begin
      int centre;
      centre = next_time(event_spacing());
      hit_group = new_event($sformatf("lane%0d_row%0d", lane, 4 * k + lane));
      hit_group.exact = 1;
      for (int column = 0; column < 16; column++)
        add_pixel(hit_group, 16 * (4 * k + lane) + column, centre, 20, 700, 700, 0);
      send_event(hit_group);
    end
    drain(1500, 20000);
  end
  foreach (event_table[id])
    if (event_table[id].exact && event_table[id].received.size() != 1)
      fail($sformatf("one-lane track %s gave %0d records", event_table[id].name, event_table[id].received.size()));

  // window shorter than the clustering of its bank
  ahb_write(REG_WINDOW_LEN, 20);
  for (int row = 0; row < 16; row += 2) begin
    hit_group = straight_track("short_window", row, 0, 16, next_time(event_spacing()), 2);
    send_event(hit_group);
  end
  drain(1500, 20000);
  check_counters(0, missing_records(0));

  // output held off for several windows
  ahb_write(REG_WINDOW_LEN, 150);
  ahb_write(REG_WINDOW_LIMIT, 400);
  cfg_window_limit = 400;
  ready_percent    = 0;
  quiet_output     = 0;
  check_ready_high = 1;
  for (int k = 0; k < 24; k++) begin
    random_track(30, 16, track);
    if (!pixels_free(track))
      continue;
    hit_group = new_event("held_output");
    add_track(hit_group, track, next_time(event_spacing()), 2);
    send_event(hit_group);
    wait_cycles(60);
  end
  wait_cycles(1500);
  check_ready_high = 0;
  ready_percent    = 100;
  finish_traffic(1, 2000, 40000);
endtask

// ============================================================================
// calibration: set swap, copy and core reset
// ============================================================================

task automatic calibration_traffic(int count, int gap, calibration_table after, bit lane1_only = 0);
  int       track[$];
  hit_event hit_group;
  for (int k = 0; k < count; k++) begin
    if (lane1_only)
      track_pixels(4 * random_range(0, 3) + 1, 0, 16, 0, track);
    else
      random_track(30, 12, track);
    if (!pixels_free(track)) begin
      wait_cycles(gap);
      continue;
    end
    hit_group = new_event("calibration");
    hit_group.table_after = after;
    add_track(hit_group, track, next_time(event_spacing()), 2);
    send_event(hit_group);
    wait_cycles(gap);
  end
endtask

task automatic load_table(int lanes[$]);
  foreach (lanes[l])
    for (int channel = 0; channel < 128; channel++)
      write_calibration(lanes[l], channel, calibration_value(lanes[l], channel));
endtask

task automatic test_calibration();
  int               pixels[$];
  bit [31:0]        status;
  bit               done;
  calibration_table previous_table;
  hit_event         hit_group;

  offset_span = 20;
  all_pixels(pixels);
  configure(200, 4000, 64, 64, 0, 1000, 1, pixels, 2);

  // a full load over several windows while traffic uses the old set
  done = 0;
  fork
    begin
      load_table({0, 1, 2, 3});
      done = 1;
    end
    begin
      while (!done)
        calibration_traffic(1, 150, null);
    end
  join
  drain(1000, 20000);

  // commit during traffic: each event sees one complete set
  previous_table = active_table;
  ahb_write(REG_COMMIT, 1);
  fork
    begin
      wait_status(STATUS_PENDING, 0, 20000, "the commit to take effect");
      done = 1;
    end
    begin
      done = 0;
      while (!done)
        calibration_traffic(1, 40, shadow_table.copy());
    end
  join
  active_table = shadow_table.copy();
  table_history.push_back(active_table);
  $display("calibration: second set active at cycle %0d", cycle);
  calibration_traffic(10, 80, null);
  wait_status(STATUS_COPY_BUSY, 0, 20000, "the calibration copy to end");
  drain(1000, 20000);

  // one channel changed after the copy; the rest of the set stays
  $display("calibration: single-channel update at cycle %0d", cycle);
  write_calibration(2, 37, 32'h0140_0011);
  commit_and_wait();
  hit_group = new_event("single_channel");
  add_end(hit_group, pixel_of(2, 37), 1, next_time(event_spacing()), 800, 0);
  add_end(hit_group, pixel_of(2, 37), 0, time_base, 800, 0);
  run_event(hit_group);
  calibration_traffic(16, 60, null);
  drain(1000, 20000);

  // a second commit during the copy stays pending until the copy ends
  $display("calibration: second commit during the copy, from cycle %0d", cycle);
  ahb_write(REG_WINDOW_LEN, 400);
  load_table({1});
  ahb_write(REG_COMMIT, 1);
  fork
    begin
      done = 0;
      while (!done)
        calibration_traffic(1, 2, shadow_table.copy(), 1);
    end
    begin
      wait_status(STATUS_PENDING, 0, 20000, "the first commit to take effect");
      ahb_write(REG_COMMIT, 1);
      read_status(status);
      if (!status[STATUS_COPY_BUSY])
        fail("the copy had ended before the second commit, so the case was not reached");
      do begin
        read_status(status);
        if (status[STATUS_COPY_BUSY] && !status[STATUS_PENDING])
          fail($sformatf("commit no longer pending while the copy runs (STATUS %h)", status));
      end while (status[STATUS_COPY_BUSY]);
      wait_status(STATUS_PENDING, 0, 20000, "the second commit to take effect");
      done = 1;
    end
  join
  active_table = shadow_table.copy();
  table_history.push_back(active_table);
  $display("calibration: commit during the copy resolved at cycle %0d", cycle);
  drain(1000, 20000);
  calibration_traffic(8, 40, null, 1);
  drain(1000, 20000);
  check_counters(0, missing_records(0));

  // core reset alone, reload, commit, and a hit in the first cycle after
  calibration_reset();
endtask

// core reset, then the configuration again with a hit already waiting
task automatic calibration_reset();
  int        pixels[$];
  bit [31:0] status;
  hit_event  hit_group;

  core_reset(20);
  wait_cycles(20);
  read_status(status);
  if (status[STATUS_CAL_VALID])
    fail("CAL_VALID still set after a core reset");
  ahb_check(REG_CTRL, 0);
  ahb_check(REG_WINDOW_LEN, 1024);

  fresh_tables();
  for (int p = 16 * 3; p < 16 * 4; p++)
    pixels.push_back(p);
  set_registers(200, 4000, 64, 64, 0, 1000, 1);
  load_pixels(pixels, 2);
  hit_group = straight_track("after_reset", 3, 0, 16, next_time(event_spacing()), 2);
  hit_group.exact = 1;
  send_event(hit_group);
  wait_cycles(50);
  if (hit_group.accepted_count != 0)
    fail("a hit was accepted before the commit after a core reset");
  commit_and_wait();
  hit_group.table_before = active_table;
  clear_counters();
  set_run(1);
  drain(1000, 20000);
  check_counters(0, missing_records(0));
endtask

// ============================================================================
// resets: each domain alone
// ============================================================================

// Assert the core reset for some cycles, at a time off the clock edges.
task automatic core_reset(int length);
  #(core_period * 0.37);
  rst_core_n = 0;
  abandon_events();
  wait_cycles(length);
  #(core_period * 0.21);
  rst_core_n = 1;
  for (int lane = 0; lane < 4; lane++)
    hits_model[lane] = 0;
  clusters_received    = 0;
  zero_weight_received = 0;
  repeats_expected     = 0;
  lost_expected        = 0;
endtask

task automatic steady_traffic(int count, int gap, int last_row = 15);
  int       track[$];
  hit_event hit_group;
  for (int k = 0; k < count; k++) begin
    random_track(30, 8, track);
    track = track.find(p) with (pixel_row(p) <= last_row);
    if (track.size() > 0 && pixels_free(track)) begin
      hit_group = new_event("steady");
      add_track(hit_group, track, next_time(event_spacing()), 2);
      send_event(hit_group);
    end
    wait_cycles(gap);
  end
endtask

task automatic test_resets();
  int        pixels[$];
  bit [31:0] value;
  bit [31:0] old_length;
  bit        done;

  for (int p = 0; p < 128; p++)
    pixels.push_back(p);
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);

  // fabric reset alone in each phase of a held write; traffic runs on
  for (int phase = 0; phase < 10; phase++) begin
    done = 0;
    fork
      steady_traffic(4, 50, 7);
      begin
        for (int k = 0; k <= phase % 2; k++)
          ahb_write(REG_WINDOW_LEN, 200 + k);
        ahb_read(REG_WINDOW_LEN, old_length);
        fork
          ahb_transfer(1, REG_WINDOW_LEN, 240 + phase);
          begin
            repeat (1 + phase) @(posedge hclk);
            #3;
            hresetn   = 0;
            ahb_abort = 1;
          end
        join
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        repeat (3) @(posedge hclk);
        #3;
        hresetn   = 1;
        ahb_abort = 0;

        // first cycle after the reset
        ahb_write(REG_WINDOW_LIMIT, 4000 + phase);
        ahb_read(REG_WINDOW_LIMIT, value);
        if (value != 4000 + phase) begin
          fail($sformatf("first write after a fabric reset in phase %0d: WINDOW_LIMIT reads %0d, written %0d",
                         phase, value, 4000 + phase));
          ahb_read(REG_WINDOW_LIMIT, value);
          $display("  read again: %0d", value);
        end
        ahb_read(REG_WINDOW_LEN, value);
        if (value != old_length && value != 240 + phase)
          fail($sformatf("WINDOW_LEN %0d after a fabric reset in phase %0d", value, phase));
        ahb_write(REG_WINDOW_LEN, 200);
        repeat (40) @(posedge hclk);
        ahb_check(REG_WINDOW_LEN, 200);
        ahb_check(REG_TIME_WINDOW, 16);
        ahb_check(REG_GRACE, 64);
      end
    join
  end
  finish_traffic(0, 1500, 20000);

  // core reset alone in each phase of a transfer
  for (int phase = 0; phase < 8; phase++) begin
    fork
      ahb_transfer(1, REG_GRACE, 50 + phase);
      begin
        repeat (1 + phase) @(posedge hclk);
        core_reset(6);
      end
    join
    ahb_transfer(0, REG_ID, 0);
    if (!ahb_last_error && ahb_last_data[31:8] != 24'h5443_01)
      fail($sformatf("ID reads %h in the first access after a core reset", ahb_last_data));
    repeat (4) @(posedge hclk);
    ahb_check(REG_GRACE, 64);
  end

  // core reset alone mid-traffic, with an access during it
  fresh_tables();
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  fork
    steady_traffic(10, 30, 7);
    begin
      wait_cycles(150);
      #(core_period * 0.37);
      rst_core_n = 0;
      abandon_events();
      ahb_read(REG_CTRL, value, 1);
      wait_cycles(10);
      rst_core_n = 1;
      for (int lane = 0; lane < 4; lane++)
        hits_model[lane] = 0;
      clusters_received    = 0;
      zero_weight_received = 0;
      repeats_expected     = 0;
      ahb_transfer(1, REG_GRACE, 61);
      if (ahb_last_error) begin
        ahb_check(REG_GRACE, 64);
      end else begin
        ahb_check(REG_GRACE, 61);
      end
    end
  join
  abandon_events();
  wait_cycles(200);
  for (int lane = 0; lane < 4; lane++)
    hits_model[lane] = 0;
  fresh_tables();
  ahb_check(REG_HIT_COUNT, 0);
  ahb_check(REG_CLUSTER_COUNT, 0);
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  steady_traffic(12, 40, 7);
  finish_traffic(0, 1500, 20000);

  // wrapper reset alone during memory BIST
  mbist_abort_case();
endtask

// ============================================================================
// mbist: wrapper serial port and memory BIST
// ============================================================================

// Bit layout of the MBIST data register, shifted in and out from bit 0.
localparam int MBIST_START_BIT = 0;
localparam int MBIST_DONE_LSB  = 1;
localparam int MBIST_FAIL_LSB  = 17;

// March C- on 256 words, and the lead and settle around it
localparam int MARCH_CYCLES    = 2560;
localparam int LEAD_CYCLES     = 80;

// Allowance for the start and running flags crossing between wrck and the
// core clock, and for the lead and settle being given only roughly.
localparam int CROSSING_CYCLES = 100;

// core cycle of the last capture of the register that the WIR selects
longint capture_cycle;

task automatic wir_write(bit [2:0] code);
  @(negedge wrck);
  selectwir = 1;
  shiftwr   = 1;
  for (int i = 0; i < 3; i++) begin
    wsi = code[i];
    @(negedge wrck);
  end
  shiftwr  = 0;
  updatewr = 1;
  @(negedge wrck);
  updatewr  = 0;
  selectwir = 0;
  @(negedge wrck);
endtask

// capture, shift and update of the register that the WIR selects
task automatic dr_scan(input bit [63:0] shift_in, input int length, output bit [63:0] shift_out);
  shift_out = 0;
  @(negedge wrck);
  selectwir = 0;
  capturewr = 1;
  @(negedge wrck);
  capture_cycle = cycle;
  capturewr = 0;
  shiftwr   = 1;
  for (int i = 0; i < length; i++) begin
    wsi = shift_in[i];
    @(posedge wrck);
    shift_out[i] = (wso === 1'b1);
    if (wso !== 1'b0 && wso !== 1'b1)
      fail("wso unknown while shifting");
    @(negedge wrck);
  end
  shiftwr  = 0;
  updatewr = 1;
  @(negedge wrck);
  updatewr = 0;
  @(negedge wrck);
endtask

// the WBY between wsi and wso, one stage long
task automatic check_bypass();
  bit [63:0] pattern;
  bit [63:0] result;
  pattern = 64'h0000_0000_0000_b5a6;
  dr_scan(pattern, 17, result);
  if (result[16:1] !== pattern[15:0])
    fail($sformatf("bypass register: sent %h, wso gave %h", pattern[15:0], result[16:1]));
endtask

// all lanes quiet and the output held while BIST is active
bit bist_hold;
always @(posedge clk_core) begin
  if (bist_hold) begin
    for (int lane = 0; lane < 4; lane++)
      if (hit_ready[lane] !== 1'b0)
        fail($sformatf("hit%0d_ready high during memory BIST", lane));
    if (clu_valid !== 1'b0)
      fail("clu_valid high during memory BIST");
  end
end

task automatic enter_bist();
  bit [31:0] value;
  wir_write(WIR_MBIST);
  quiet_output = 1;
  wait_cycles(64);
  abandon_events();
  bist_hold = 1;
  ahb_read(REG_STATUS, value);
  if (!value[STATUS_BIST_ACTIVE])
    fail("STATUS.BIST_ACTIVE clear after the MBIST instruction");
  ahb_read(CAL_BASE + 16'h204, value, 1);
  ahb_write(DELAY_BASE + 16'h10, 32'h1234, 1);
endtask

// Write the start bit well after the BIST entry, once the datapath has
// drained. A run begins at the update, so a capture one microsecond later
// reads running, with done and fail as 0.
task automatic start_march(output longint start_cycle);
  bit [63:0] start;
  bit [63:0] captured;
  start = 64'h1 << MBIST_START_BIT;
  dr_scan(0, MBIST_DR_W, captured);
  dr_scan(start, MBIST_DR_W, captured);
  start_cycle = cycle;
  #1us;
  dr_scan(start, MBIST_DR_W, captured);
  if (!captured[MBIST_START_BIT])
    fail($sformatf("running not captured %0d core cycles after the start", capture_cycle - start_cycle));
  if (captured[MBIST_DR_W - 1:1] != 0)
    fail($sformatf("done or fail not 0 while running: %h", captured[MBIST_DR_W - 1:0]));
endtask

// run the March and return the captured register once the run is over
task automatic run_march(output bit [63:0] captured, input int limit_us = 400);
  bit [63:0] start;
  longint    start_cycle;
  longint    begin_ns;
  bit        late;
  start = 64'h1 << MBIST_START_BIT;
  start_march(start_cycle);
  begin_ns = longint'($realtime);
  late     = 0;
  do begin
    dr_scan(start, MBIST_DR_W, captured);
    if (captured[MBIST_START_BIT] && !late &&
        capture_cycle - start_cycle > MARCH_CYCLES + LEAD_CYCLES + CROSSING_CYCLES) begin
      fail($sformatf("running still captured %0d core cycles after the start", capture_cycle - start_cycle));
      late = 1;
    end
  end while ((captured[MBIST_START_BIT] || captured[MBIST_DONE_LSB +: 16] != 16'hffff) &&
             longint'($realtime) - begin_ns < limit_us * 1000);
  $display("MBIST run over by the capture %0d core cycles after the start", capture_cycle - start_cycle);
endtask

// the datapath after a BIST exit or abort: CAL_VALID clear, then reloaded
task automatic recover_after_bist(int pixels[$]);
  bit [31:0] value;
  bist_hold = 0;
  wait_cycles(50);
  ahb_read(REG_STATUS, value);
  if (value[STATUS_CAL_VALID])
    fail("CAL_VALID still set after memory BIST");
  if (value[STATUS_BIST_ACTIVE])
    fail("STATUS.BIST_ACTIVE still set after leaving memory BIST");
  for (int lane = 0; lane < 4; lane++)
    if (hit_ready[lane] !== 1'b0)
      fail($sformatf("hit%0d_ready high before the reload after BIST", lane));
  quiet_output = 0;
  set_run(0);
  fresh_tables();
  load_pixels(pixels, 2);
  commit_and_wait();
  set_run(1);
  clear_counters();
  check_window_rate(2000);
  steady_traffic(12, 40, 7);
  finish_traffic(0, 1500, 20000);
endtask

task automatic mbist_abort_case();
  int        pixels[$];
  longint    start_cycle;

  for (int p = 0; p < 128; p++)
    pixels.push_back(p);
  fresh_tables();
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  fork
    steady_traffic(6, 30, 7);
    begin
      wait_cycles(120);
      enter_bist();
    end
  join
  start_march(start_cycle);
  #5us;
  @(negedge wrck);
  wrstn = 0;
  repeat (3) @(negedge wrck);
  wrstn = 1;

  // first wrapper access after the reset: the WIR is back on bypass
  check_bypass();
  recover_after_bist(pixels);
endtask

// One end per lane goes into bank A, BIST is entered and left, and the
// same pixels are then paired in bank A again. The clear at the exit leaves
// nothing of the earlier ends, so each pixel gives its own record and no
// end counts as a repeat.
task automatic bist_exit_clear();
  int        markers[$];
  longint    windows;
  longint    windows_after;
  hit_event  hit_group;
  bit [31:0] value;

  markers = {16 * 0 + 9, 16 * 1 + 9, 16 * 2 + 9, 16 * 3 + 9};
  configure(200, 4000, 64, 16, 0, 64, 1, markers, 2);

  // no swap until the pairs after the exit are in, so that every hit goes
  // to bank A
  ahb_write(REG_WINDOW_LEN, 16'hffff);
  ahb_write(REG_WINDOW_LIMIT, 16'hffff);
  read_counter(REG_WINDOW_COUNT, windows);
  foreach (markers[i]) begin
    queued_hit_t entry;
    entry.data     = make_hit(2 * pixel_word(markers[i]), next_time(event_spacing()), 700, 0);
    entry.event_id = -1;
    entry.index    = 0;
    lane_queue[pixel_lane(markers[i])].push_back(entry);
  end
  while (lanes_pending() > 0)
    wait_cycles(4);
  wait_cycles(20);
  read_counter(REG_WINDOW_COUNT, windows_after);
  if (windows != 0 || windows_after != 0)
    fail($sformatf("WINDOW_COUNT %0d and %0d around the first ends, so bank A was not the one written",
                   windows, windows_after));

  enter_bist();
  wir_write(WIR_BYPASS);
  bist_hold = 0;
  wait_cycles(50);
  ahb_read(REG_STATUS, value);
  if (value[STATUS_CAL_VALID] || value[STATUS_BIST_ACTIVE])
    fail($sformatf("STATUS %h after leaving memory BIST", value));
  quiet_output = 0;

  // RUN clear, so that the commit needs no window boundary
  set_run(0);
  fresh_tables();
  load_pixels(markers, 2);
  commit_and_wait();
  clear_counters();
  set_run(1);
  foreach (markers[i]) begin
    hit_group = new_event($sformatf("after_bist_lane%0d", pixel_lane(markers[i])));
    hit_group.exact = 1;
    add_pixel(hit_group, markers[i], next_time(event_spacing()), 20, 800, 800, 0);
    send_event(hit_group);
  end
  while (lanes_pending() > 0)
    wait_cycles(4);
  wait_cycles(20);
  ahb_write(REG_WINDOW_LEN, 200);
  ahb_write(REG_WINDOW_LIMIT, 4000);
  finish_traffic(0, 1000, 20000);
endtask

task automatic test_mbist();
  int        pixels[$];
  bit [63:0] captured;

  bist_exit_clear();
  for (int p = 0; p < 128; p++)
    pixels.push_back(p);
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  check_bypass();

  // entry during traffic, a full March, normal exit
  fork
    steady_traffic(6, 30, 7);
    begin
      wait_cycles(150);
      enter_bist();
    end
  join
  run_march(captured);
  $display("MBIST register %h", captured[MBIST_DR_W - 1:0]);
  for (int macro = 0; macro < 16; macro++) begin
    if (!captured[MBIST_DONE_LSB + macro])
      fail($sformatf("macro %0d never reported done", macro));
    if (captured[MBIST_FAIL_LSB + macro])
      fail($sformatf("macro %0d reported a fail", macro));
  end
  wir_write(WIR_BYPASS);
  check_bypass();
  recover_after_bist(pixels);

  // abort with wrstn in the middle of a March
  mbist_abort_case();
endtask
