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


// Every gate of a unit that only hits, clusters or register accesses move
// stays shut. A swap opens the window control's gate for the swap and the
// grace period, and the lanes' and dispatcher's gates for the swap and the
// seed search of the empty bank, so no gate may be open for more than
// GRACE + 2 cycles for each swap.
task automatic check_idle_gates(longint swaps);
  int shut;
  int swapped;
  int worst;
  int expected;
  string worst_gate;

  if (gate_open.size() == 0) begin
    $display("idle: clock gate enables are watched only in the build with the bound checks");
    return;
  end
  shut    = 0;
  swapped = 0;
  worst   = 0;
  foreach (gate_open[path]) begin
    if (verbose)
      $display("  gate %s open %0d cycles", path, gate_open[path]);
    case (gate_kind(path))
      1: begin
        shut++;
        if (gate_open[path] != 0)
          fail($sformatf("clock gate %s enabled in %0d idle cycles with no hits", path, gate_open[path]));
      end
      2: begin
        swapped++;
        if (gate_open[path] > worst) begin
          worst      = gate_open[path];
          worst_gate = path;
        end
        if (gate_open[path] > (cfg_grace + 2) * (swaps + 1))
          fail($sformatf("clock gate %s enabled in %0d idle cycles over %0d swaps", path, gate_open[path], swaps));
      end
      default: ;
    endcase
  end

  // per lane 11 register groups and two gates at each of its four macros,
  // per engine three gates, and two each in the output, counters and BIST
  expected = 4 * 19 + 3 * engine_count + 6;
  if (shut != expected || swapped != 17)
    fail($sformatf("%0d gates that stay shut and %0d opened by swaps found, expected %0d and 17",
                   shut, swapped, expected));
  $display("idle: %0d clock gates shut, %0d opened by %0d swaps at most %0d cycles (%s)", shut, swapped, swaps,
           worst, worst_gate);
endtask

task automatic test_idle();
  int        pixels[$];
  longint    windows;
  longint    windows_before;
  bit [31:0] status;

  configure(1024, 4096, 64, 16, 0, 64, 1, pixels, 2);
  wait_cycles(200);
  read_counter(REG_WINDOW_COUNT, windows_before);
  wait_cycles(20);
  check_ready_high = 1;
  gate_watch_on    = 1;
  $display("FIGURE idle_start_ns %0.1f", $realtime);
  wait_cycles(4000);
  $display("FIGURE idle_end_ns %0.1f", $realtime);
  gate_watch_on    = 0;
  check_ready_high = 0;

  read_status(status);
  if (!status[STATUS_CAL_VALID] || status[STATUS_PENDING] || status[STATUS_COPY_BUSY])
    fail($sformatf("STATUS %h while idle", status));
  read_counter(REG_WINDOW_COUNT, windows);
  if (windows < 3 || windows > 5)
    fail($sformatf("WINDOW_COUNT %0d after about 4300 idle cycles of 1025-cycle windows", windows));
  check_idle_gates(windows - windows_before);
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
  if (value[31:16] != ID_UPPER || value[15:8] != ID_REVISION || value[7:0] < 1 || value[7:0] > 3)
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

  repeat_count_wrap(pixels);
endtask

// REPEAT_COUNT over its 16 bits at the ports. One end per lane is written,
// and the same end then comes back 65,534 times in one window, about 33,000
// cycles at two hits a cycle. One more repeat takes the count to 0xFFFF, and
// then a repeat in all four lanes in one cycle makes a step of four across
// it. LOST_COUNT, DROP_COUNT and ZERO_WEIGHT_COUNT would need far more
// cycles, so the bench with the bound checks presets them.
task automatic repeat_count_wrap(int pixels[$]);
  int          chosen[4];
  int          copies[4];
  longint      windows;
  longint      windows_after;
  longint      value;
  bit [15:0]   expected;
  queued_hit_t entry;

  foreach (chosen[lane])
    chosen[lane] = -1;
  foreach (pixels[i])
    if (chosen[pixel_lane(pixels[i])] < 0)
      chosen[pixel_lane(pixels[i])] = pixels[i];
  ahb_write(REG_WINDOW_LEN, 16'hffff);
  ahb_write(REG_WINDOW_LIMIT, 16'hffff);
  clear_counters();
  read_counter(REG_WINDOW_COUNT, windows);

  // the first end of each lane, then 16,384 or 16,383 repeats
  copies = '{16385, 16385, 16384, 16384};
  expected = 0;
  entry.event_id = -1;
  entry.index    = 0;
  entry.spacing  = 0;
  foreach (chosen[lane]) begin
    entry.data = make_hit(2 * pixel_word(chosen[lane]), next_time(4), 700, 0);
    for (int n = 0; n < copies[lane]; n++)
      lane_queue[lane].push_back(entry);
    expected = counter_after(expected, copies[lane] - 1);
  end
  while (lanes_pending() > 0)
    wait_cycles(64);
  wait_cycles(20);
  read_counter(REG_REPEAT_COUNT, value);
  if (value != expected || expected != 16'hfffe)
    fail($sformatf("REPEAT_COUNT %h after 65534 repeated ends, expected %h", value[15:0], expected));

  // one step to the top
  entry.data = make_hit(2 * pixel_word(chosen[1]), next_time(4), 700, 0);
  lane_queue[1].push_back(entry);
  while (lanes_pending() > 0)
    wait_cycles(4);
  wait_cycles(20);
  expected = counter_after(expected, 1);
  read_counter(REG_REPEAT_COUNT, value);
  if (value != expected)
    fail($sformatf("REPEAT_COUNT %h after one more repeated end, expected %h", value[15:0], expected));

  // a step of four across the top
  hold_lanes = 1;
  foreach (chosen[lane]) begin
    entry.data = make_hit(2 * pixel_word(chosen[lane]), next_time(4), 700, 0);
    lane_queue[lane].push_back(entry);
  end
  @(posedge clk_core);
  hold_lanes = 0;
  while (lanes_pending() > 0)
    wait_cycles(4);
  wait_cycles(20);
  if (lane_last_transfer[0] != lane_last_transfer[1] || lane_last_transfer[0] != lane_last_transfer[2] ||
      lane_last_transfer[0] != lane_last_transfer[3])
    fail("the four repeated ends were not taken in one cycle, so the step of four was not made");
  expected = counter_after(expected, 4);
  read_counter(REG_REPEAT_COUNT, value);
  if (value != expected)
    fail($sformatf("REPEAT_COUNT %h after four repeated ends in one cycle at ffff, expected %h", value[15:0], expected));

  read_counter(REG_WINDOW_COUNT, windows_after);
  if (windows_after != windows)
    fail($sformatf("%0d swaps during the repeated ends, so they did not all meet their first end",
                   windows_after - windows));
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(REG_HIT_COUNT + 4 * lane, value);
    if (value != hits_model[lane])
      fail($sformatf("HIT_COUNT%0d %0d, expected %0d", lane, value, hits_model[lane]));
  end
  $display("REPEAT_COUNT reached %h after %0d hits", expected, hits_model[0] + hits_model[1] + hits_model[2] + hits_model[3]);
  ahb_write(REG_WINDOW_LEN, cfg_window_len);
  ahb_write(REG_WINDOW_LIMIT, cfg_window_limit);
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

// Ends of one word spacing cycles apart in every lane, once in each bank:
// a pair with end 0 first, a pair with end 1 first, and a repeated end of
// each kind before its pair. The banks take the windows in turn, so a case
// is sent when WINDOW_COUNT has the parity not yet reached, and sent again
// when a swap took it elsewhere.
task automatic end_order_case(int spacing);
  hit_event hit_group;
  longint   windows;
  int       centre;
  int       parity;
  bit       reached[2];
  int       ends[4][$];

  // {end, time offset, charge, flags}, three entries for a repeat
  ends[0] = {0, -6, 900, 0, 1, 6, 700, 1};
  ends[1] = {1, 6, 700, 1, 0, -6, 900, 0};
  ends[2] = {1, 20, 800, 2, 1, 30, 500, 4, 0, 0, 600, 0};
  ends[3] = {0, 20, 800, 2, 0, 30, 500, 4, 1, 0, 600, 0};
  reached = '{0, 0};
  for (int attempt = 0; attempt < 8 && !(reached[0] && reached[1]); attempt++) begin
    // the window being written is WINDOW_COUNT + 1
    do
      read_counter(REG_WINDOW_COUNT, windows);
    while (reached[1 - windows[0]]);
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("end_order%0d", spacing));
    for (int lane = 0; lane < 4; lane++)
      for (int kind = 0; kind < 4; kind++)
        for (int e = 0; e < ends[kind].size(); e += 4) begin
          add_end(hit_group, 16 * (4 * kind + lane) + 9, ends[kind][e], centre + ends[kind][e + 1],
                  ends[kind][e + 2], ends[kind][e + 3]);
          hit_group.spacing.push_back((e == 4) ? spacing : 0);
        end
    run_event(hit_group);

    // every record in one window, else the case met a swap
    parity = -1;
    foreach (hit_group.received_window[r])
      if (parity < 0)
        parity = hit_group.received_window[r][0];
      else if (parity != hit_group.received_window[r][0])
        parity = 2;
    if (parity == 0 || parity == 1)
      reached[parity] = 1;
  end
  if (!(reached[0] && reached[1]))
    fail($sformatf("ends %0d cycles apart were not met in both banks", spacing));
endtask

task automatic test_edges();
  int        pixels[$];
  hit_event  hit_group;
  hit_event  first;
  hit_event  second[2];
  int        centre;
  bit        same_bank;
  int        step_pixels[$];
  int        step_rows[2];

  all_pixels(pixels);
  configure(200, 4000, 64, 16, 300, 64, 1, pixels, 4);
  step_rows = '{10, 8};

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

  // Tracks along row 9 that step to row 10 or row 8 at column 10. The first
  // pixel after the step has the complete predecessor (9,9), so it is no
  // first-pass seed, and each track gives one cluster.
  foreach (step_rows[k]) begin
    step_pixels = {16 * 9 + 6, 16 * 9 + 7, 16 * 9 + 8, 16 * 9 + 9};
    for (int column = 10; column <= 12; column++)
      step_pixels.push_back(16 * step_rows[k] + column);
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("seed_step_row%0d", step_rows[k]));
    hit_group.exact = 1;
    foreach (step_pixels[i])
      add_pixel(hit_group, step_pixels[i], centre + 2 * i, 20, 900, 900, 0);
    run_event(hit_group);
    if (hit_group.received.size() != 1 || hit_group.received[0][38:34] != step_pixels.size())
      fail($sformatf("track stepping from (9,9) to (%0d,10) did not give one cluster", step_rows[k]));
  end

  // one-ended pixel (5,5) inside a track
  centre = next_time(event_spacing());
  hit_group = straight_track("one_ended_a", 5, 3, 2, centre, 4);
  add_track(hit_group, {16 * 5 + 6, 16 * 5 + 7, 16 * 5 + 8}, centre, 4);
  add_end(hit_group, 16 * 5 + 5, 0, centre, 900, 0);
  run_event(hit_group);

  // Ends of one word 2 to 6 cycles apart in every lane, so that the second
  // meets the first in each of L3 to L5 and in the bitmaps: a pair, and a
  // repeated end before its pair.
  for (int spacing = 2; spacing <= 6; spacing++) begin
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("end_spacing%0d", spacing));
    for (int lane = 0; lane < 4; lane++) begin
      int pair_pixel;
      int repeat_pixel;
      pair_pixel   = 16 * (5 * lane) + 2;
      repeat_pixel = pair_pixel + 4;
      add_end(hit_group, pair_pixel, 0, centre - 6, 900, 0);
      add_end(hit_group, pair_pixel, 1, centre + 6, 700, 1);
      add_end(hit_group, repeat_pixel, 1, centre + 20, 800, 2);
      add_end(hit_group, repeat_pixel, 1, centre + 30, 500, 4);
      add_end(hit_group, repeat_pixel, 0, centre, 600, 0);
    end
    foreach (hit_group.data[i])
      hit_group.spacing.push_back((i % 5 == 1 || i % 5 == 3) ? spacing : 0);
    run_event(hit_group);
  end

  for (int spacing = 2; spacing <= 6; spacing++)
    end_order_case(spacing);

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

  centre = next_time(event_spacing());
  hit_group = new_event("seed_step_reverse");
  hit_group.exact = 1;
  step_pixels = {16 * 5 + 9, 16 * 5 + 8, 16 * 5 + 7, 16 * 6 + 6, 16 * 6 + 5};
  foreach (step_pixels[i])
    add_pixel(hit_group, step_pixels[i], centre + 2 * i, 20, 900, 900, 0);
  run_event(hit_group);
  if (hit_group.received.size() != 1 || hit_group.received[0][38:34] != step_pixels.size())
    fail("track stepping from (5,7) to (6,6) with d = -1 did not give one cluster");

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

// The pairs, the cluster and the first track of this run are older than the
// boundary time of the window before them, so in a grace period after a
// window with hits their first ends take the old bank. Each event is sent
// once a swap and its grace period have passed, because a pixel with one end
// on each side of the grace end would be split.
task automatic run_after_grace(hit_event hit_group);
  longint windows;
  read_counter(REG_WINDOW_COUNT, windows);
  wait_swap(windows);
  wait_cycles(cfg_grace + 8);
  run_event(hit_group);
endtask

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
  run_after_grace(hit_group);
  hit_group = new_event("wrap_pair_reverse");
  add_end(hit_group, 16 * 5 + 2, 0, 5, 700, 0);
  add_end(hit_group, 16 * 5 + 2, 1, 262140, 700, 0);
  run_after_grace(hit_group);

  // a calibration offset that takes a time below zero
  write_calibration(2, 2 * pixel_word(16 * 6 + 1), 32'h0100_fff0);
  commit_and_wait();
  hit_group = new_event("wrap_offset");
  add_end(hit_group, 16 * 6 + 1, 0, 6, 700, 0);
  add_end(hit_group, 16 * 6 + 1, 1, 20, 700, 0);
  run_after_grace(hit_group);

  // a four-pixel cluster whose times cross the wrap
  hit_group = new_event("wrap_cluster");
  add_pixel(hit_group, 16 * 6 + 2, 262140, 10, 800, 800, 1);
  add_pixel(hit_group, 16 * 6 + 3, 262143, -12, 800, 800, 0);
  add_pixel(hit_group, 16 * 7 + 4, 1, 30, 800, 800, 0);
  add_pixel(hit_group, 16 * 7 + 5, 3, -30, 800, 800, 2);
  run_after_grace(hit_group);

  // tracks whose times run through the wrap
  time_base = 262144 - 1500;
  for (int k = 0; k < 24; k++) begin
    random_track(30, 10, pixels);
    pixels = pixels.find(p) with (pixel_column(p) < 10);
    if (pixels.size() == 0)
      continue;
    hit_group = new_event("wrap_track");
    add_track(hit_group, pixels, next_time(event_spacing()), 4);
    run_after_grace(hit_group);
  end
  finish_traffic(0, 1000, 20000);
endtask

// ============================================================================
// races: engines and the dispatcher on contested pixels
// ============================================================================

// Eight straight tracks alone in one bank, in rows 0, 2 to 14, each a
// pass-1 seed, so the engines grow them back to back. The bank is filled
// with no swap and then closed. Once with 16 pixels and once with 8, the
// spans from first to last record differ by the extra steps alone, whatever
// the seed handover costs.
task automatic growth_pace();
  int       lengths[2];
  longint   span[2];
  hit_event hit_group;
  int       track[$];
  int       centre;
  int       rounds;
  longint   start;
  longint   extra_steps;

  lengths = '{16, 8};
  foreach (lengths[n]) begin
    ahb_write(REG_WINDOW_LEN, 16'hffff);
    ahb_write(REG_WINDOW_LIMIT, 16'hffff);
    centre = next_time(event_spacing());
    hit_group = new_event($sformatf("pace%0d", lengths[n]));
    hit_group.exact = 1;
    for (int k = 0; k < 8; k++) begin
      track.delete();
      for (int column = 0; column < lengths[n]; column++)
        track.push_back(16 * (2 * k) + column);
      add_track(hit_group, track, centre + 40 * k, 2);
    end
    send_event(hit_group);
    while (lanes_pending() > 0)
      wait_cycles(4);
    wait_cycles(20);
    ahb_write(REG_WINDOW_LEN, cfg_window_len);
    start = cycle;
    while (!hit_group.closed && cycle - start < 20000)
      wait_cycles(8);
    span[n] = 0;
    if (hit_group.received.size() != 8) begin
      fail($sformatf("%0d tracks of %0d pixels gave %0d records, expected 8", 8, lengths[n],
                     hit_group.received.size()));
    end else begin
      foreach (hit_group.received[r])
        if (hit_group.received[r][38:34] != lengths[n])
          fail($sformatf("track of %0d pixels gave a %0d-pixel record", lengths[n], hit_group.received[r][38:34]));
      span[n] = hit_group.received_cycle.max()[0] - hit_group.received_cycle.min()[0];
    end
  end
  ahb_write(REG_WINDOW_LIMIT, cfg_window_limit);

  // each engine grows its share of the eight in turn
  rounds      = (8 + engine_count - 1) / engine_count;
  extra_steps = (rounds - 1) * (lengths[0] - lengths[1]);
  $display("growth pace: records of 8 clusters span %0d cycles at 16 pixels and %0d at 8, %0.2f cycles per step",
           span[0], span[1], real'(span[0] - span[1]) / extra_steps);
  if (span[0] - span[1] > 5 * extra_steps)
    fail($sformatf("growth steps take %0.2f cycles each (spans %0d and %0d cycles), over the 5 of the specification",
                   real'(span[0] - span[1]) / extra_steps, span[0], span[1]));
  if (span[0] <= span[1])
    fail($sformatf("16-pixel clusters spanned %0d cycles, 8-pixel ones %0d, so the pace was not measured",
                   span[0], span[1]));
endtask

// ----------------------------------------------------------------------------
// Pass-1 seeds and idle engines
// ----------------------------------------------------------------------------

// A row of 16 complete pixels in track order, both ends of the i-th at
// start + i with charge 200
function automatic hit_event row_track(string name, int row, int start);
  hit_event hit_group;
  int       column;
  hit_group = new_event(name);
  hit_group.exact = 1;
  for (int i = 0; i < 16; i++) begin
    column = (model.direction > 0) ? i : 15 - i;
    add_end(hit_group, 16 * row + column, 0, start + i, 200, 0);
    add_end(hit_group, 16 * row + column, 1, start + i, 200, 0);
  end
  return hit_group;
endfunction

// Tracks A (row 6) and B (row 11) from the first column, and with lone set
// pixel C in row 15 and the last column, then a forced boundary. Each gives
// one record, whose cycle goes to leave.
task automatic handoff_window(input string name, input int start, input bit lone, output longint leave[3]);
  hit_event tracks[$];
  int       pixel;
  longint   window;
  longint   earliest;
  longint   latest;
  longint   begin_wait;
  bit       all_closed;

  tracks.push_back(row_track("handoff_A", 6, start));
  tracks.push_back(row_track("handoff_B", 11, start + 100));
  if (lone) begin
    pixel = 16 * 15 + ((model.direction > 0) ? 15 : 0);
    tracks.push_back(new_event("handoff_C"));
    tracks[2].exact = 1;
    add_end(tracks[2], pixel, 0, start + 400, 200, 0);
    add_end(tracks[2], pixel, 1, start + 400, 200, 0);
  end
  foreach (tracks[k])
    send_event(tracks[k]);
  wait_lanes_empty();
  force_boundary(window, earliest, latest);

  begin_wait = cycle;
  do begin
    wait_cycles(8);
    all_closed = 1;
    foreach (tracks[k])
      all_closed &= tracks[k].closed;
  end while (!all_closed && cycle - begin_wait < 3000);

  leave = '{-1, -1, -1};
  foreach (tracks[k]) begin
    if (tracks[k].received.size() != 1) begin
      fail($sformatf("idle engines, %s: %s gave %0d records, expected one", name, tracks[k].name,
                     tracks[k].received.size()));
      tracks[k].abandoned = 1;
    end else begin
      leave[k] = tracks[k].received_cycle[0];
    end
  end
endtask

// Every pass-1 seed goes to an idle engine once the dispatcher has it, the
// last one of the bank too. A step takes 5 cycles and a fit at most 24, so
// B grown after A's 16 steps would leave at least 80 - 24 = 56 cycles after
// A. With a second engine, B's claim, bank read and hand-off are given one
// step, so B must leave within 5 + 24 = 29 cycles of A. C grown after the
// last steps of A and B would leave at most 24 - 5 + 1 = 20 cycles before
// the later of the two (one cycle for the output arbiter), so with a third
// engine it must leave earlier. The search has no pace in the
// specification, and this also asks that C is handed out within about 30
// cycles of A. With one engine B follows A, and C follows B, each within
// one hand-off.
task automatic idle_engine_handoff();
  localparam int STEP         = 5;
  localparam int FIT          = 24;
  localparam int PIXELS       = 16;
  localparam int SERIAL_GAP   = PIXELS * STEP - FIT;
  localparam int PARALLEL_GAP = STEP + FIT;
  localparam int HELD_LEAD    = FIT - STEP + 1;
  int     pixels[$];
  int     directions[2];
  int     start;
  longint leave[3];
  longint gap;
  longint lead;
  string  name;
  string  tracks_text[2];
  int     window_len;
  int     window_limit;
  int     grace;
  int     direction;

  window_len   = cfg_window_len;
  window_limit = cfg_window_limit;
  grace        = cfg_grace;
  direction    = cfg_direction;
  for (int column = 0; column < 16; column++)
    pixels.push_back(16 * 6 + column);
  for (int column = 0; column < 16; column++)
    pixels.push_back(16 * 11 + column);
  pixels.push_back(16 * 15 + 0);
  pixels.push_back(16 * 15 + 15);
  set_registers(16'hffff, 16'hffff, 64, 12, 0, 64, 1);
  set_run(0);
  unit_calibration(pixels);
  unit_delays(pixels);
  wait_cycles(300);

  directions   = '{1, -1};
  tracks_text  = '{"A and B", "A, B and C"};
  foreach (directions[d]) begin
    cfg_direction   = directions[d];
    model.direction = directions[d];
    set_run(1);
    wait_cycles(300);
    start = next_time(event_spacing());
    void'(next_time(6000));

    for (int lone = 0; lone < 2; lone++) begin
      name = $sformatf("DIR %0d, window with %s", d, tracks_text[lone]);
      handoff_window(name, start + 5000 * lone, lone[0], leave);
      if (leave[0] < 0 || leave[1] < 0 || (lone && leave[2] < 0))
        continue;
      gap = leave[1] - leave[0];
      if (lone) begin
        lead = ((leave[0] > leave[1]) ? leave[0] : leave[1]) - leave[2];
        $display("idle engines, %s: records of B and C at %0d and %0d cycles from A's", name, gap,
                 leave[2] - leave[0]);
      end else begin
        $display("idle engines, %s: record of B at %0d cycles from A's", name, gap);
      end

      if (engine_count >= 2 && gap > PARALLEL_GAP)
        fail($sformatf("idle engines, %s: B's record left %0d cycles after A's, over %0d, so its pass-1 seed waited for A's growth while an engine was idle",
                       name, gap, PARALLEL_GAP));
      if (engine_count >= 3 && lone && lead <= HELD_LEAD)
        fail($sformatf("idle engines, %s: C's record left %0d cycles before the later of A's and B's, not more than %0d, so the last pass-1 seed waited for their growth while an engine was idle",
                       name, lead, HELD_LEAD));
      if (engine_count == 1 && (gap < SERIAL_GAP || gap > PIXELS * STEP + PARALLEL_GAP))
        fail($sformatf("idle engines, %s: B's record left %0d cycles after A's on one engine, expected %0d to %0d",
                       name, gap, SERIAL_GAP, PIXELS * STEP + PARALLEL_GAP));
      if (engine_count == 1 && lone && (lead > HELD_LEAD || -lead > STEP + PARALLEL_GAP))
        fail($sformatf("idle engines, %s: C's record left %0d cycles after B's on one engine, expected %0d to %0d",
                       name, -lead, -HELD_LEAD, STEP + PARALLEL_GAP));
    end
  end

  void'(missing_records(0));
  check_counters(0, 0);
  set_registers(window_len, window_limit, grace, 16, 0, 64, direction);
  set_run(1);
  wait_cycles(300);
endtask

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

  growth_pace();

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
  direction_during_clustering();
  idle_engine_handoff();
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
  grace_rule_order();
  idle_lane_boundary();
  out_of_order_boundary();
  beam_return_boundary();
endtask

// ============================================================================
// Bank choice, boundary time and DIR during clustering
// ============================================================================

bit        collect_records;
bit [63:0] collected_records[$];
longint    collected_cycles[$];

always @(posedge clk_core)
  if (collect_records && clu_valid === 1'b1 && clu_ready === 1'b1) begin
    collected_records.push_back(clu_data);
    collected_cycles.push_back(cycle);
  end

function automatic void queue_hit(int lane, bit [39:0] data, int event_id = -1, int index = 0, int spacing = 0);
  queued_hit_t entry;
  entry.data     = data;
  entry.event_id = event_id;
  entry.index    = index;
  entry.spacing  = spacing;
  lane_queue[lane].push_back(entry);
endfunction

// one end with no event behind it
function automatic void queue_bare_end(int pixel, int pixel_end, int time_value, int charge, int flags);
  queue_hit(pixel_lane(pixel), make_hit(2 * pixel_word(pixel) + pixel_end, time_value & TIME_MASK, charge, flags));
endfunction

function automatic void queue_event_end(hit_event hit_group, int index, int spacing = 0);
  queue_hit(hit_group.lane[index], hit_group.data[index], hit_group.id, index, spacing);
endfunction

function automatic string pixel_text(int pixel);
  return $sformatf("(%0d,%0d)", pixel_row(pixel), pixel_column(pixel));
endfunction

task automatic wait_lanes_empty();
  while (lanes_pending() > 0)
    wait_cycles(1);
  wait_cycles(8);
endtask

// gain 1.0 and offset 0 on both channels of each pixel
task automatic unit_calibration(int pixels[$]);
  foreach (pixels[i]) begin
    write_calibration(pixel_lane(pixels[i]), 2 * pixel_word(pixels[i]), 32'h0100_0000);
    write_calibration(pixel_lane(pixels[i]), 2 * pixel_word(pixels[i]) + 1, 32'h0100_0000);
  end
  commit_and_wait();
endtask

// Window boundary by WINDOW_LEN written to 0 and back to 0xFFFF. The swap
// waits for the clustering side, so WINDOW_COUNT is read until it steps. A
// read that still returns the old count began before the swap, and the
// first one that returns the new count ended after it, so the swap falls
// between the cycles earliest and latest however long it waited. The bank
// just closed is in its grace period or being clustered until long after
// the second write, so exactly one swap falls in between.
task automatic force_boundary(output longint window, output longint earliest, output longint latest,
                              input int limit_cycles = 5000);
  longint previous;
  longint value;
  longint start;
  longint read_start;
  read_counter(REG_WINDOW_COUNT, previous);
  start    = cycle;
  earliest = start;
  ahb_write(REG_WINDOW_LEN, 0);
  do begin
    read_start = cycle;
    read_counter(REG_WINDOW_COUNT, value);
    if (value == previous)
      earliest = read_start;
  end while (value == previous && cycle - start < limit_cycles);
  latest = cycle;
  if (value == previous)
    fail($sformatf("no swap within %0d cycles of WINDOW_LEN written to 0, WINDOW_COUNT still %0d", limit_cycles,
                   previous));
  ahb_write(REG_WINDOW_LEN, 16'hffff);
  read_counter(REG_WINDOW_COUNT, window);
  if (window != previous + 1)
    fail($sformatf("WINDOW_COUNT went from %0d to %0d over one forced boundary", previous, window));
endtask

task automatic long_windows(int grace, int time_window);
  ahb_write(REG_WINDOW_LIMIT, 16'hffff);
  ahb_write(REG_WINDOW_LEN, 16'hffff);
  ahb_write(REG_GRACE, grace);
  ahb_write(REG_TIME_WINDOW, time_window);
  model.time_window = time_window;
endtask

task automatic restore_windows(int time_window);
  ahb_write(REG_WINDOW_LEN, cfg_window_len);
  ahb_write(REG_WINDOW_LIMIT, cfg_window_limit);
  ahb_write(REG_GRACE, cfg_grace);
  ahb_write(REG_TIME_WINDOW, time_window);
  model.time_window = time_window;
  wait_cycles(300);
endtask

// unmatched records with the pixel as seed or last pixel
function automatic void take_stray_records(int pixel, output bit [63:0] taken[$]);
  bit [63:0] keep[$];
  taken.delete();
  foreach (pending_records[i])
    if (pending_records[i][25:18] == 8'(pixel) || pending_records[i][33:26] == 8'(pixel))
      taken.push_back(pending_records[i]);
    else
      keep.push_back(pending_records[i]);
  pending_records = keep;
endfunction

// ----------------------------------------------------------------------------
// Rules 1 and 2 of the bank choice at once
// ----------------------------------------------------------------------------

// End 0 of P alone in window n, then in the grace period end 0 again past
// T_b, which rule 3 puts in the new bank, and end 1 some cycles later. End 1
// then finds only the other end in the new bank (rule 1) and in the old bank
// (rule 2), and must pair in the new bank.
task automatic grace_rule_order();
  localparam int GRACE = 255;
  int        spacing[4];
  int        pixels[$];
  hit_event  paired[4];
  longint    window[4];
  longint    last_window;
  longint    earliest;
  longint    latest;
  longint    start;
  int        start_time;
  int        boundary;
  int        time_window;
  bit [63:0] strays[$];
  bit        all_closed;

  // events whose seeds the window limit dropped stay open
  abandon_events();

  spacing = '{2, 8, 40, 100};
  foreach (spacing[i])
    pixels.push_back(16 * (5 + i) + 3 + 2 * i);
  unit_calibration(pixels);
  time_window = model.time_window;
  long_windows(GRACE, 16);
  wait_cycles(2 * GRACE + 200);
  clear_counters();

  foreach (spacing[i]) begin
    start_time = next_time(event_spacing());
    boundary   = start_time + 16 * 16 + 1;
    queue_bare_end(pixels[i], 0, start_time, 100, 1);
    wait_lanes_empty();
    force_boundary(window[i], earliest, latest);

    paired[i] = new_event($sformatf("grace_order_%0d", spacing[i]));
    paired[i].exact = 1;
    add_end(paired[i], pixels[i], 0, boundary + 5, 120, 4);
    add_end(paired[i], pixels[i], 1, boundary + 6, 130, 8);
    open_events.push_back(paired[i]);
    queue_event_end(paired[i], 0);
    queue_event_end(paired[i], 1, spacing[i]);
    wait_lanes_empty();
    if (paired[i].accepted_at[1] + 2 >= earliest + GRACE)
      fail($sformatf("grace rule order: end 1 of %s accepted in cycle %0d, after the grace period", pixel_text(pixels[i]),
                     paired[i].accepted_at[1]));
    while (cycle < latest + GRACE + 100)
      wait_cycles(8);
  end
  force_boundary(last_window, earliest, latest);
  start = cycle;
  do begin
    wait_cycles(8);
    all_closed = 1;
    foreach (paired[i])
      all_closed &= paired[i].closed;
  end while (!all_closed && cycle - start < GRACE + 400);
  wait_cycles(64);

  foreach (paired[i]) begin
    take_stray_records(pixels[i], strays);
    foreach (strays[r])
      fail($sformatf("grace rule order, end 1 %0d cycles after end 0: record of window %0d for %s with charge %0d and flags %h, so end 1 was paired in the old bank",
                     spacing[i], strays[r][63:62], pixel_text(pixels[i]), strays[r][55:39], strays[r][61:58]));
    if (paired[i].received.size() != 1) begin
      fail($sformatf("grace rule order, end 1 %0d cycles after end 0: %0d records of window %0d for %s, expected one with charge 250 and flags c",
                     spacing[i], paired[i].received.size(), (window[i] + 1) % 4, pixel_text(pixels[i])));
      paired[i].abandoned = 1;
    end else if (paired[i].received_window[0] != 2'(window[i] + 1) || paired[i].received[0][55:39] != 250 ||
                 paired[i].received[0][61:58] != 4'hc) begin
      fail($sformatf("grace rule order, end 1 %0d cycles after end 0: %s, expected window %0d, charge 250 and flags c",
                     spacing[i], record_text({paired[i].received_window[0], paired[i].received[0]}), (window[i] + 1) % 4));
    end
  end
  void'(missing_records(0));
  check_counters(0, 0);
  restore_windows(time_window);
endtask

// ----------------------------------------------------------------------------
// Boundary time after an idle lane
// ----------------------------------------------------------------------------

// Lane IDLE takes a hit in the first window only, while the other lanes
// move on by 0x9000 per window, so that in the fifth window its last time
// lies more than half the time range behind. After each boundary, first ends
// at the window's latest time + 100 (before T_b) and + 300 (after it) come
// in the grace period and their other ends after it. The ends at + 100 take
// the old bank and are split, and those at + 300 pair in the new bank.
task automatic idle_lane_boundary();
  localparam int GRACE   = 255;
  localparam int IDLE    = 2;
  localparam int STEP    = 32'h9000;
  localparam int WINDOWS = 5;
  int        pixels[$];
  hit_event  late[WINDOWS][4];
  longint    window[WINDOWS];
  longint    last_window;
  longint    earliest;
  longint    latest;
  longint    start;
  longint    lost_before;
  longint    lost_after;
  int        base;
  int        newest;
  int        time_window;
  bit        all_closed;

  abandon_events();
  for (int k = 0; k < WINDOWS; k++)
    for (int lane = 0; lane < 4; lane++)
      for (int group = 0; group < 3; group++)
        pixels.push_back(16 * (4 * group + lane) + 1 + k);
  unit_calibration(pixels);
  time_window = model.time_window;
  long_windows(GRACE, 16);
  wait_cycles(2 * GRACE + 200);
  clear_counters();

  base = next_time(event_spacing());
  for (int k = 0; k < WINDOWS; k++) begin
    newest = (base + k * STEP) & TIME_MASK;
    for (int lane = 0; lane < 4; lane++)
      if (k == 0 || lane != IDLE)
        queue_bare_end(16 * lane + 1 + k, 0, newest, 300, 0);
    wait_lanes_empty();
    force_boundary(window[k], earliest, latest);
    read_counter(REG_LOST_COUNT, lost_before);

    // first ends in the grace period
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == IDLE)
        continue;
      queue_bare_end(16 * (4 + lane) + 1 + k, 0, newest + 100, 400, 0);
      late[k][lane] = new_event($sformatf("idle_lane_window%0d", k + 1));
      late[k][lane].exact = 1;
      add_end(late[k][lane], 16 * (8 + lane) + 1 + k, 0, newest + 300, 500, 0);
      add_end(late[k][lane], 16 * (8 + lane) + 1 + k, 1, newest + 320, 500, 0);
      open_events.push_back(late[k][lane]);
      queue_event_end(late[k][lane], 0);
    end
    wait_lanes_empty();
    for (int lane = 0; lane < 4; lane++)
      if (lane != IDLE && late[k][lane].accepted_at[0] + 2 >= earliest + GRACE)
        fail($sformatf("idle lane, window %0d: first end accepted in cycle %0d, after the grace period", k + 1,
                       late[k][lane].accepted_at[0]));

    // other ends after it
    while (cycle <= latest + GRACE + 2)
      wait_cycles(1);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == IDLE)
        continue;
      queue_bare_end(16 * (4 + lane) + 1 + k, 1, newest + 120, 400, 0);
      queue_event_end(late[k][lane], 1);
    end
    wait_lanes_empty();
    read_counter(REG_LOST_COUNT, lost_after);
    lost_expected += 3;
    if (lost_after - lost_before != 3)
      fail($sformatf("idle lane %0d, window %0d with times from %h: LOST_COUNT stepped by %0d, expected 3 for the first ends at + 100",
                     IDLE, k + 1, newest, lost_after - lost_before));
    wait_cycles(100);
  end
  force_boundary(last_window, earliest, latest);
  start = cycle;
  do begin
    wait_cycles(8);
    all_closed = 1;
    for (int k = 0; k < WINDOWS; k++)
      for (int lane = 0; lane < 4; lane++)
        if (lane != IDLE)
          all_closed &= late[k][lane].closed;
  end while (!all_closed && cycle - start < GRACE + 400);
  wait_cycles(64);

  for (int k = 0; k < WINDOWS; k++) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == IDLE)
        continue;
      if (late[k][lane].received.size() != 1) begin
        fail($sformatf("idle lane %0d, window %0d with times from %h: pixel %s with its first end at + 300 gave %0d records, expected one of window %0d",
                       IDLE, k + 1, (base + k * STEP) & TIME_MASK, pixel_text(16 * (8 + lane) + 1 + k),
                       late[k][lane].received.size(), (window[k] + 1) % 4));
        late[k][lane].abandoned = 1;
      end else if (late[k][lane].received_window[0] != 2'(window[k] + 1)) begin
        fail($sformatf("idle lane %0d, window %0d: pixel %s in a record of window %0d, expected %0d", IDLE, k + 1,
                       pixel_text(16 * (8 + lane) + 1 + k), late[k][lane].received_window[0], (window[k] + 1) % 4));
      end
    end
  end
  void'(missing_records(0));
  check_counters(0, 0);
  restore_windows(time_window);
endtask

// ----------------------------------------------------------------------------
// Boundary time from hits out of time order
// ----------------------------------------------------------------------------

// Lane 1 alone takes two pixels in one window, the one at T + 100 before the
// one at T + 10, so that the latest time stamp is not the last to arrive and
// T_b is T + 357. Both ends of a third pixel at T + 300 then come in the
// grace period. It lies before T_b and must pair in the old bank, where a
// boundary taken from the last hit (T + 267) would send it to the new one.
task automatic out_of_order_boundary();
  localparam int GRACE = 255;
  int        offsets[3];
  int        pixels[$];
  hit_event  placed[3];
  longint    window;
  longint    last_window;
  longint    earliest;
  longint    latest;
  longint    start;
  int        base;
  int        time_window;
  bit        all_closed;

  abandon_events();
  offsets = '{100, 10, 300};
  for (int row = 1; row < 12; row += 4)
    pixels.push_back(16 * row + 12);
  unit_calibration(pixels);
  time_window = model.time_window;
  long_windows(GRACE, 16);
  wait_cycles(2 * GRACE + 200);
  clear_counters();

  base = next_time(event_spacing());
  foreach (placed[i]) begin
    placed[i] = new_event($sformatf("out_of_order_t%0d", offsets[i]));
    placed[i].exact = 1;
    add_end(placed[i], pixels[i], 0, base + offsets[i], 300, 0);
    add_end(placed[i], pixels[i], 1, base + offsets[i], 300, 0);
  end

  // later time first, in a window of its own
  send_event(placed[0]);
  send_event(placed[1]);
  wait_lanes_empty();
  if (placed[1].accepted_at[0] <= placed[0].accepted_at[1])
    fail($sformatf("out-of-order boundary: the hits at T + 10 were accepted from cycle %0d, before those at T + 100 (cycle %0d)",
                   placed[1].accepted_at[0], placed[0].accepted_at[1]));
  force_boundary(window, earliest, latest);

  // both ends in the grace period
  send_event(placed[2]);
  wait_lanes_empty();
  if (placed[2].accepted_at[1] + 2 >= earliest + GRACE)
    fail($sformatf("out-of-order boundary: end 1 at T + 300 accepted in cycle %0d, after the grace period",
                   placed[2].accepted_at[1]));
  while (cycle < latest + GRACE + 100)
    wait_cycles(8);

  force_boundary(last_window, earliest, latest);
  start = cycle;
  do begin
    wait_cycles(8);
    all_closed = 1;
    foreach (placed[i])
      all_closed &= placed[i].closed;
  end while (!all_closed && cycle - start < GRACE + 400);
  wait_cycles(64);

  // every pixel in the old window
  foreach (placed[i]) begin
    if (placed[i].received.size() != 1) begin
      fail($sformatf("out-of-order boundary: pixel %s at T + %0d gave %0d records, expected one of window %0d",
                     pixel_text(pixels[i]), offsets[i], placed[i].received.size(), window % 4));
      placed[i].abandoned = 1;
    end else if (placed[i].received_window[0] != 2'(window)) begin
      fail($sformatf("out-of-order boundary: pixel %s at T + %0d in a record of window %0d, expected %0d with T_b at T + 357 (T = %0d)",
                     pixel_text(pixels[i]), offsets[i], placed[i].received_window[0], window % 4, base));
    end
  end
  void'(missing_records(0));
  check_counters(0, 0);
  restore_windows(time_window);
endtask

// ----------------------------------------------------------------------------
// Grace period after a window with no hit
// ----------------------------------------------------------------------------

// delay 0 and weight 1 in the four bins of each pixel, so that a one-pixel
// record carries the pixel time
task automatic unit_delays(int pixels[$]);
  foreach (pixels[i])
    for (int bin = 0; bin < 4; bin++)
      write_delay(pixel_lane(pixels[i]), 4 * pixel_word(pixels[i]) + bin, 32'h0001_0000);
endtask

// First ends in the grace period of the boundary just forced, the other
// ends one time unit later after it, then one more boundary. The other ends
// are timed from the latest cycle of the swap that force_boundary saw, not
// from its write. The window that the forced boundary ended had no hit, so
// every pixel must give one record of the new window with charge 250, flags
// 3 and the time of its first end, and LOST_COUNT must not step.
task automatic new_window_pairs(string name, string tag, int pixels[$], int times[$], int grace, longint window,
                                longint earliest, longint latest);
  hit_event  paired[$];
  longint    last_window;
  longint    lost_before;
  longint    lost_after;
  longint    start;
  bit [63:0] strays[$];
  bit [63:0] record;
  bit        all_closed;

  read_counter(REG_LOST_COUNT, lost_before);
  foreach (pixels[i]) begin
    paired.push_back(new_event(tag));
    paired[i].exact = 1;
    add_end(paired[i], pixels[i], 0, times[i], 120, 1);
    add_end(paired[i], pixels[i], 1, times[i] + 1, 130, 2);
    open_events.push_back(paired[i]);
    queue_event_end(paired[i], 0);
  end
  wait_lanes_empty();
  foreach (paired[i])
    if (paired[i].accepted_at[0] + 2 >= earliest + grace)
      fail($sformatf("%s: first end of %s accepted in cycle %0d, after the grace period", name,
                     pixel_text(pixels[i]), paired[i].accepted_at[0]));

  // other ends after the grace period of the swap seen
  while (cycle <= latest + grace + 20)
    wait_cycles(1);
  foreach (paired[i])
    queue_event_end(paired[i], 1);
  wait_lanes_empty();
  read_counter(REG_LOST_COUNT, lost_after);
  if (lost_after != lost_before)
    fail($sformatf("%s: LOST_COUNT stepped by %0d when the other ends came, expected 0", name,
                   lost_after - lost_before));

  force_boundary(last_window, earliest, latest);
  start = cycle;
  do begin
    wait_cycles(8);
    all_closed = 1;
    foreach (paired[i])
      all_closed &= paired[i].closed;
  end while (!all_closed && cycle - start < grace + 1000);
  wait_cycles(64);

  foreach (paired[i]) begin
    take_stray_records(pixels[i], strays);
    foreach (strays[r])
      fail($sformatf("%s: record for %s that matches no prediction: %s", name, pixel_text(pixels[i]),
                     record_text(strays[r])));
    if (paired[i].received.size() != 1) begin
      fail($sformatf("%s: pixel %s with its first end at 0x%05h in the grace period gave %0d records, expected one of window %0d with size 1, charge 250, flags 3 and time 0x%05h",
                     name, pixel_text(pixels[i]), times[i] & TIME_MASK, paired[i].received.size(), (window + 1) % 4,
                     times[i] & TIME_MASK));
      paired[i].abandoned = 1;
      continue;
    end
    record = {paired[i].received_window[0], paired[i].received[0]};
    if (record[63:62] != 2'(window + 1) || record[25:18] != 8'(pixels[i]) || record[33:26] != 8'(pixels[i]) ||
        record[38:34] != 1 || record[55:39] != 250 || record[61:58] != 4'h3 || record[17:0] != 18'(times[i]))
      fail($sformatf("%s: %s, expected window %0d, pixel %s, size 1, charge 250, flags 3 and time 0x%05h", name,
                     record_text(record), (window + 1) % 4, pixel_text(pixels[i]), times[i] & TIME_MASK));
  end
  void'(missing_records(0));
  check_counters(0, 0);
endtask

// Unit calibration in every word, committed with RUN clear, and unit delays
// for the given pixels. Windows end only when a boundary is forced.
task automatic unit_first_window(int grace, int pixels[$]);
  int everything[$];
  set_registers(16'hffff, 16'hffff, grace, 16, 0, 64, 1);
  set_run(0);
  fresh_tables();
  all_pixels(everything);
  unit_calibration(everything);
  unit_delays(pixels);
  clear_counters();
endtask

// Called just after a core reset or a BIST exit, with WINDOW_COUNT at the
// given value. The first window then ends with no hit. A boundary time of 0
// would put the first ends from 0x20000 to 0x3FFFF in the empty old bank,
// so the times cover both halves of the range. Pixel (8,0) at 0x2E6C4 and
// (12,2) at 0x0F5CE come first.
task automatic empty_first_window(string name, string tag, longint windows);
  localparam int GRACE = 255;
  int     pixels[$];
  int     times[$];
  longint window;
  longint earliest;
  longint latest;
  longint value;

  pixels = {16 * 8 + 0, 16 * 12 + 2, 16 * 0 + 0, 16 * 1 + 3, 16 * 2 + 5, 16 * 3 + 7, 16 * 5 + 9, 16 * 6 + 11,
            16 * 7 + 13, 16 * 13 + 6, 16 * 14 + 10, 16 * 15 + 14};
  times  = {32'h2e6c4, 32'h0f5ce, 32'h20000, 32'h23a51, 32'h27f0c, 32'h2b3e7, 32'h33c92, 32'h3a105,
            32'h3ffff, 32'h00400, 32'h1ffff, 32'h08a31};

  unit_first_window(GRACE, pixels);

  // first window with no hit
  if (lanes_pending() != 0)
    fail($sformatf("%s: %0d hits still offered before RUN, so the first window would not be empty", name,
                   lanes_pending()));
  set_run(1);
  wait_cycles(2 * GRACE);
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(REG_HIT_COUNT + 4 * lane, value);
    if (value != 0)
      fail($sformatf("%s: HIT_COUNT%0d %0d in the first window, which must have no hit", name, lane, value));
  end
  read_counter(REG_WINDOW_COUNT, value);
  if (value != windows)
    fail($sformatf("%s: WINDOW_COUNT %0d before the forced boundary, expected %0d, so it is not the first swap",
                   name, value, windows));
  force_boundary(window, earliest, latest);

  new_window_pairs(name, tag, pixels, times, GRACE, window, earliest, latest);
endtask

// ----------------------------------------------------------------------------
// Grace period after a first window with hits
// ----------------------------------------------------------------------------

// Called just after power-up, a core reset or a BIST exit, with WINDOW_COUNT
// at the given value. The first window holds one pixel in each lane, both
// ends at T + lane, so T_b is T + 260. In the grace period after it come the
// first ends of four pixels before T_b, which take the old bank, and of four
// at or after it, which take the new one. The other end of each follows one
// time unit later, still in the grace period, and pairs in the bank of its
// first end. A window after a reset or an exit is treated like any other.
task automatic filled_first_window(string name, string tag, longint windows);
  localparam int GRACE    = 200;
  localparam int BASE     = 32'h32e59;
  localparam int BOUNDARY = BASE + 3 + 16 * 16 + 1;
  int        first_pixels[$];
  int        grace_pixels[$];
  int        grace_offsets[$];
  int        pixels[$];
  hit_event  first[$];
  hit_event  paired[$];
  hit_event  checked[$];
  int        times[$];
  longint    expected_window[$];
  longint    window;
  longint    last_window;
  longint    earliest;
  longint    latest;
  longint    lost_before;
  longint    lost_after;
  longint    start;
  longint    value;
  int        first_time;
  bit [63:0] strays[$];
  bit [63:0] record;
  bit        all_closed;

  // first window in column 1, grace pixels in columns 5 and 9, so no two are neighbours
  for (int lane = 0; lane < 4; lane++)
    first_pixels.push_back(16 * lane + 1);
  grace_pixels  = {16 * 9 + 5, 16 * 8 + 5, 16 * 10 + 5, 16 * 11 + 5,
                   16 * 12 + 9, 16 * 13 + 9, 16 * 14 + 9, 16 * 15 + 9};
  grace_offsets = {10, 96, 210, 259, 260, 261, 1000, 32'h1f000};
  pixels = first_pixels;
  foreach (grace_pixels[i])
    pixels.push_back(grace_pixels[i]);
  unit_first_window(GRACE, pixels);

  // first window
  if (lanes_pending() != 0)
    fail($sformatf("%s: %0d hits still offered before RUN, so the first window would hold them", name,
                   lanes_pending()));
  set_run(1);
  foreach (first_pixels[i]) begin
    first.push_back(new_event(tag));
    first[i].exact = 1;
    add_end(first[i], first_pixels[i], 0, BASE + i, 120, 1);
    add_end(first[i], first_pixels[i], 1, BASE + i, 130, 2);
    send_event(first[i]);
  end
  wait_lanes_empty();
  read_counter(REG_WINDOW_COUNT, value);
  if (value != windows)
    fail($sformatf("%s: WINDOW_COUNT %0d before the forced boundary, expected %0d, so it is not the first swap",
                   name, value, windows));
  read_counter(REG_LOST_COUNT, lost_before);
  force_boundary(window, earliest, latest);

  // first ends in the grace period, then the other ends
  foreach (grace_pixels[i]) begin
    paired.push_back(new_event(tag));
    paired[i].exact = 1;
    add_end(paired[i], grace_pixels[i], 0, BASE + grace_offsets[i], 120, 1);
    add_end(paired[i], grace_pixels[i], 1, BASE + grace_offsets[i] + 1, 130, 2);
    open_events.push_back(paired[i]);
    queue_event_end(paired[i], 0);
  end
  wait_lanes_empty();
  foreach (paired[i])
    queue_event_end(paired[i], 1);
  wait_lanes_empty();
  foreach (paired[i])
    if (paired[i].accepted_at[1] + 2 >= earliest + GRACE)
      fail($sformatf("%s: other end of %s accepted in cycle %0d, after the grace period from cycle %0d", name,
                     pixel_text(grace_pixels[i]), paired[i].accepted_at[1], earliest));
  read_counter(REG_LOST_COUNT, lost_after);
  if (lost_after != lost_before)
    fail($sformatf("%s: LOST_COUNT stepped by %0d over the boundary and the grace period, expected 0", name,
                   lost_after - lost_before));

  // boundary after the grace period
  while (cycle <= latest + GRACE + 20)
    wait_cycles(1);
  force_boundary(last_window, earliest, latest);
  start = cycle;
  do begin
    wait_cycles(8);
    all_closed = 1;
    foreach (first[i])
      all_closed &= first[i].closed;
    foreach (paired[i])
      all_closed &= paired[i].closed;
  end while (!all_closed && cycle - start < GRACE + 1000);
  wait_cycles(64);

  // one record each: the first window's pixels and those before T_b in the
  // first window, the others in the next
  foreach (first[i]) begin
    checked.push_back(first[i]);
    times.push_back(BASE + i);
    expected_window.push_back(window);
  end
  foreach (paired[i]) begin
    checked.push_back(paired[i]);
    times.push_back(BASE + grace_offsets[i]);
    expected_window.push_back((signed_time(BASE + grace_offsets[i] - BOUNDARY) < 0) ? window : last_window);
  end
  foreach (checked[i]) begin
    take_stray_records(pixels[i], strays);
    foreach (strays[r])
      fail($sformatf("%s: record for %s that matches no prediction: %s", name, pixel_text(pixels[i]),
                     record_text(strays[r])));
    first_time = times[i] & TIME_MASK;
    if (checked[i].received.size() != 1) begin
      fail($sformatf("%s: pixel %s at 0x%05h gave %0d records, expected one of window %0d with size 1, charge 250, flags 3 and time 0x%05h (T_b 0x%05h)",
                     name, pixel_text(pixels[i]), first_time, checked[i].received.size(), expected_window[i] % 4,
                     first_time, BOUNDARY & TIME_MASK));
      checked[i].abandoned = 1;
      continue;
    end
    record = {checked[i].received_window[0], checked[i].received[0]};
    if (record[63:62] != 2'(expected_window[i]) || record[25:18] != 8'(pixels[i]) ||
        record[33:26] != 8'(pixels[i]) || record[38:34] != 1 || record[55:39] != 250 || record[61:58] != 4'h3 ||
        record[17:0] != 18'(first_time))
      fail($sformatf("%s: pixel %s at 0x%05h: %s, expected window %0d, size 1, charge 250, flags 3 and time 0x%05h (T_b 0x%05h)",
                     name, pixel_text(pixels[i]), first_time, record_text(record), expected_window[i] % 4, first_time,
                     BOUNDARY & TIME_MASK));
  end
  if (window != windows + 1 || last_window != windows + 2)
    fail($sformatf("%s: WINDOW_COUNT %0d and %0d after the two boundaries, expected %0d and %0d", name, window,
                   last_window, windows + 1, windows + 2));
  void'(missing_records(0));
  check_counters(0, 0);
endtask

// One first end in each lane at time T, alone in its window, sets T_b to
// T + 257. That window gives no record, since it holds no pixel with both
// ends. The next window has no hit. Its boundary is forced in the grace
// period of the one before, so that its swap waits for the clustering side.
// In the grace period after it come first ends from T + 0x20400 to
// T + 0x3F400, which lie behind T + 257, and from T + 0x400 to T + 0x1F400,
// ahead of it.
task automatic beam_return_boundary();
  localparam int GRACE = 255;
  localparam int STEP  = 32'h3e00;
  int        first_pixels[$];
  int        pixels[$];
  int        calibrated[$];
  int        times[$];
  longint    first_window;
  longint    first_earliest;
  longint    window;
  longint    earliest;
  longint    latest;
  int        base;
  int        time_window;
  bit [63:0] strays[$];

  abandon_events();
  for (int lane = 0; lane < 4; lane++)
    first_pixels.push_back(16 * lane + 15);

  // even columns, so that no two of them are neighbours
  for (int k = 0; k < 9; k++) begin
    pixels.push_back(16 * (4 + k) + 2 * (k % 8));
    pixels.push_back(16 * (4 + k) + 2 * ((k + 4) % 8));
  end
  calibrated = first_pixels;
  foreach (pixels[i])
    calibrated.push_back(pixels[i]);
  unit_calibration(calibrated);
  unit_delays(pixels);
  time_window = model.time_window;
  long_windows(GRACE, 16);
  wait_cycles(2 * GRACE + 200);
  clear_counters();

  // first ends at T
  base = next_time(event_spacing());
  foreach (first_pixels[i])
    queue_bare_end(first_pixels[i], 0, base, 300, 0);
  wait_lanes_empty();
  force_boundary(first_window, first_earliest, latest);

  // window with no hit
  force_boundary(window, earliest, latest);
  if (latest < first_earliest + GRACE)
    fail($sformatf("beam return, T = 0x%05h: swap seen by cycle %0d, within the grace period of the one before from cycle %0d",
                   base, latest, first_earliest));
  foreach (first_pixels[i]) begin
    take_stray_records(first_pixels[i], strays);
    foreach (strays[r])
      fail($sformatf("beam return, T = 0x%05h: record for %s, whose window %0d held one end of it: %s", base,
                     pixel_text(first_pixels[i]), first_window % 4, record_text(strays[r])));
  end

  for (int k = 0; k < 9; k++) begin
    times.push_back((base + 32'h20400 + k * STEP) & TIME_MASK);
    times.push_back((base + 32'h400 + k * STEP) & TIME_MASK);
  end
  new_window_pairs($sformatf("beam return, T = 0x%05h", base), "beam_return", pixels, times, GRACE, window,
                   earliest, latest);
  restore_windows(time_window);
endtask

// ----------------------------------------------------------------------------
// CTRL.DIR written while a bank is clustered
// ----------------------------------------------------------------------------

// CTRL written DIR_WRITES times with RUN set and DIR flipped each time, so
// that DIR ends where it started. Returns the cycle of the first write.
task automatic flip_direction(bit start_dir, output longint first_write);
  localparam int DIR_WRITES = 16;
  bit dir;
  dir = start_dir;
  for (int n = 0; n < DIR_WRITES; n++) begin
    dir = !dir;
    ahb_write(REG_CTRL, {30'd0, dir, 1'b1});
    if (n == 0)
      first_write = cycle;
    wait_cycles(random_range(0, 24));
  end
endtask

function automatic int pixel_charge(int lane, bit [39:0] end0, bit [39:0] end1);
  pixel_t pixel;
  pixel = model.pair(model.calibrate(active_table, lane, end0), model.calibrate(active_table, lane, end1));
  return int'(pixel.charge);
endfunction

// Every complete pixel of the bank in exactly one record: the sizes add up
// to the complete pixels, the charges to their sum, and no seed repeats.
function automatic void check_single_use(string name, longint window, bit complete[256], int pixels, longint charge,
                                         longint first_write);
  int     size_sum;
  longint charge_sum;
  bit     seeded[256];
  int     seed;

  size_sum   = 0;
  charge_sum = 0;
  foreach (seeded[p])
    seeded[p] = 0;
  foreach (collected_records[i]) begin
    seed = collected_records[i][25:18];
    size_sum   += collected_records[i][38:34];
    charge_sum += collected_records[i][55:39];
    if (collected_records[i][63:62] != 2'(window))
      fail($sformatf("DIR during clustering, %s: record of window %0d, expected %0d: %s", name,
                     collected_records[i][63:62], window % 4, record_text(collected_records[i])));
    if (!complete[seed])
      fail($sformatf("DIR during clustering, %s: seed %s is not a complete pixel of the bank", name, pixel_text(seed)));
    if (seeded[seed])
      fail($sformatf("DIR during clustering, %s: seed %s in two records", name, pixel_text(seed)));
    seeded[seed] = 1;
  end
  $display("DIR during clustering, %s: %0d records holding %0d pixels of %0d, charge %0d of %0d", name,
           collected_records.size(), size_sum, pixels, charge_sum, charge);
  if (size_sum != pixels)
    fail($sformatf("DIR during clustering, %s: the records hold %0d pixels, the bank has %0d complete pixels", name,
                   size_sum, pixels));
  if (charge_sum != charge)
    fail($sformatf("DIR during clustering, %s: the records hold charge %0d, the bank's pixels %0d", name,
                   charge_sum, charge));
  if (collected_cycles.size() == 0 || collected_cycles[$] < first_write + 30)
    fail($sformatf("DIR during clustering, %s: no record came after the first DIR write, so the writes missed the clustering",
                   name));
endfunction

task automatic wait_records_quiet(int quiet_cycles, int limit_cycles);
  longint start;
  longint last;
  int     count;
  start = cycle;
  last  = cycle;
  count = collected_records.size();
  while (cycle - last < quiet_cycles && cycle - start < limit_cycles) begin
    wait_cycles(8);
    if (collected_records.size() != count) begin
      count = collected_records.size();
      last  = cycle;
    end
  end
endtask

// GRACE 0, TIME_WINDOW 20. First about 150 pixels at similar times over the
// grid, clustered from d = +1, whose records can only be held to the rule of
// one record per pixel. Then 16 rows of 10 pixels, clustered from d = -1,
// which the model predicts exactly with the DIR in force when the clustering
// starts. Adjacent rows lie 40 apart in time, because the track spread and
// the calibration offsets move a pixel's time by up to 7, and a gap within
// TIME_WINDOW would let two rows' clusters compete for one pixel.
task automatic direction_during_clustering();
  localparam int CLOUD = 150;
  bit        complete[256];
  int        cloud[$];
  int        pixel;
  int        lane;
  int        centre;
  int        diff;
  int        first_time;
  bit [39:0] end0;
  bit [39:0] end1;
  longint    charge;
  longint    window;
  longint    earliest;
  longint    latest;
  longint    first_write;
  longint    start;
  int        time_window;
  hit_event  rows;
  int        track[$];

  time_window = model.time_window;
  long_windows(0, 20);
  clear_counters();
  wait_cycles(500);

  // cloud
  foreach (complete[p])
    complete[p] = 0;
  while (cloud.size() < CLOUD) begin
    pixel = random_range(0, 255);
    if (!complete[pixel]) begin
      complete[pixel] = 1;
      cloud.push_back(pixel);
    end
  end
  centre = next_time(event_spacing());
  charge = 0;
  foreach (cloud[i]) begin
    lane       = pixel_lane(cloud[i]);
    diff       = random_diff(2);
    first_time = centre + random_range(-12, 12) - (diff >>> 1);
    end0 = make_hit(2 * pixel_word(cloud[i]), first_time & TIME_MASK, random_range(100, 1000), 0);
    end1 = make_hit(2 * pixel_word(cloud[i]) + 1, (first_time + diff) & TIME_MASK, random_range(100, 1000), 0);
    charge += pixel_charge(lane, end0, end1);
    queue_hit(lane, end0);
    queue_hit(lane, end1);
  end
  wait_lanes_empty();
  manual_output = 1;
  clu_ready     = 1;
  collected_records.delete();
  collected_cycles.delete();
  collect_records = 1;
  force_boundary(window, earliest, latest);
  flip_direction(cfg_direction < 0, first_write);
  wait_records_quiet(400, 20000);
  collect_records = 0;
  manual_output   = 0;
  clusters_received += collected_records.size();
  foreach (collected_records[i])
    if (collected_records[i][56])
      zero_weight_received++;
  check_single_use("150 pixels from d = +1", window, complete, CLOUD, charge, first_write);

  // rows
  ahb_write(REG_CTRL, {30'd0, 1'b1, 1'b1});
  model.direction = -1;
  rows = new_event("dir_rows");
  rows.exact = 1;
  centre = next_time(event_spacing());
  foreach (complete[p])
    complete[p] = 0;
  for (int row = 0; row < 16; row++) begin
    track.delete();
    for (int column = 12; column >= 3; column--) begin
      track.push_back(16 * row + column);
      complete[16 * row + column] = 1;
    end
    add_track(rows, track, centre + 40 * (row % 2), 2);
  end
  charge = 0;
  for (int i = 0; i < rows.data.size(); i += 2)
    charge += rows.data[i][0] ? pixel_charge(rows.lane[i], rows.data[i + 1], rows.data[i])
                              : pixel_charge(rows.lane[i], rows.data[i], rows.data[i + 1]);
  send_event(rows);
  wait_lanes_empty();
  collected_records.delete();
  collected_cycles.delete();
  collect_records = 1;
  force_boundary(window, earliest, latest);
  flip_direction(1, first_write);
  start = cycle;
  while (!rows.closed && cycle - start < 6000)
    wait_cycles(8);
  wait_records_quiet(400, 6000);
  collect_records = 0;
  check_single_use("16 rows from d = -1", window, complete, 160, charge, first_write);
  if (rows.received.size() != 16)
    fail($sformatf("DIR during clustering, 16 rows from d = -1: %0d of the 16 records that the DIR in force at the start of clustering gives",
                   rows.received.size()));
  void'(missing_records(0));
  check_counters(0, 0);

  set_run(1);
  model.direction = cfg_direction;
  restore_windows(time_window);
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

// counts that a core reset returns to zero
function automatic void forget_counts();
  for (int lane = 0; lane < 4; lane++)
    hits_model[lane] = 0;
  clusters_received    = 0;
  zero_weight_received = 0;
  repeats_expected     = 0;
  lost_expected        = 0;
endfunction

// Assert the core reset for some cycles, at a time off the clock edges.
task automatic core_reset(int length);
  #(core_period * 0.37);
  rst_core_n    = 0;
  held_by_reset = 1;
  abandon_events();
  wait_cycles(length);
  #(core_period * 0.21);
  rst_core_n = 1;
  forget_counts();
endtask

// A low pulse on rst_core_n that spans no rising edge of clk_core. It starts
// the given fraction of a period after an edge. Hit ready and clu_valid
// fall at once, since the reset asserts asynchronously.
longint pulse_cycle;

task automatic core_pulse(real width, real start = 0.25);
  if ((start + 0.05) * core_period + width > core_period)
    fail($sformatf("a %0.2f ns pulse from %0.2f of the period reaches the next clk_core edge", width, start));
  @(posedge clk_core);
  #(start * core_period);
  pulse_cycle   = cycle;
  rst_core_n    = 0;
  held_by_reset = 1;
  abandon_events();
  #(width / 2.0);
  for (int lane = 0; lane < 4; lane++)
    if (hit_ready[lane] !== 1'b0)
      fail($sformatf("hit%0d_ready not low during a %0.2f ns core reset pulse", lane, width));
  if (clu_valid !== 1'b0)
    fail($sformatf("clu_valid not low during a %0.2f ns core reset pulse", width));
  #(width / 2.0);
  rst_core_n = 1;
  forget_counts();
endtask

// Accesses from the first free cycle after a core reset. The bridge answers
// ERROR until the release has reached the fabric side, so the first write
// either lands or is refused whole. Then every register reads its reset
// value, the counters and WINDOW_COUNT too, and an SRAM access during BIST
// is refused.
task automatic check_after_reset(bit in_bist = 0, bit every_register = 1);
  bit        refused;
  bit [31:0] value;

  ahb_transfer(1, REG_GRACE, 61);
  refused = ahb_last_error;
  ahb_transfer(0, REG_GRACE, 0);
  if (!ahb_last_error && ahb_last_data != (refused ? 64 : 61))
    fail($sformatf("GRACE reads %0d after a write that was %s in the first cycle after a core reset",
                   ahb_last_data, refused ? "refused" : "accepted"));
  repeat (5) @(posedge hclk);

  ahb_check(REG_CTRL, 0);
  ahb_check(REG_WINDOW_LEN, 1024);
  read_status(value);
  if (value[STATUS_CAL_VALID] || value[STATUS_PENDING] || value[STATUS_COPY_BUSY] ||
      value[STATUS_BIST_ACTIVE] != in_bist)
    fail($sformatf("STATUS %h after a core reset%s", value, in_bist ? " with the WIR at MBIST" : ""));
  if (in_bist)
    ahb_read(DELAY_BASE + 16'h404, value, 1);
  if (!every_register)
    return;
  ahb_check(REG_WINDOW_LIMIT, 4096);
  ahb_check(REG_TIME_WINDOW, 16);
  ahb_check(REG_SEED_THRESHOLD, 0);
  ahb_check(REG_POS_THRESHOLD, 64);
  for (bit [15:0] address = REG_HIT_COUNT; address <= REG_WINDOW_COUNT; address += 4)
    ahb_check(address, 0);
endtask

// columns 0 to 7 of rows 0 to 3, a quarter of every lane
function automatic void block_pixels(output int pixels[$]);
  pixels.delete();
  for (int row = 0; row < 4; row++)
    for (int column = 0; column < 8; column++)
      pixels.push_back(16 * row + column);
endfunction

// Configure again after a core reset with one pixel of each lane already
// offered, so that every lane takes a hit in the first cycle in which it
// may, then short tracks in the given rows. Every record is checked.
task automatic resume_after_reset(int pixels[$], int rows);
  hit_event waiting[4];
  hit_event hit_group;
  int       track[$];
  int       used[$];

  foreach (waiting[lane])
    waiting[lane] = null;
  used.delete();
  fresh_tables();
  set_registers(200, 4000, 64, 16, 0, 64, 1);
  set_run(0);
  foreach (waiting[lane]) begin
    foreach (pixels[i])
      if (waiting[lane] == null && pixel_lane(pixels[i]) == lane && pixels_free({pixels[i]})) begin
        waiting[lane] = new_event($sformatf("first_after_reset_lane%0d", lane));
        waiting[lane].exact = 1;
        add_pixel(waiting[lane], pixels[i], next_time(event_spacing()), 20, 800, 800, 0);
        send_event(waiting[lane]);
        used.push_back(pixels[i]);
      end
    if (waiting[lane] == null)
      fail($sformatf("no free pixel of lane %0d to offer after the core reset", lane));
  end
  load_pixels(pixels, 2);
  foreach (waiting[lane])
    if (waiting[lane] != null && waiting[lane].accepted_count != 0)
      fail($sformatf("lane %0d took a hit before the commit after a core reset", lane));
  commit_and_wait();
  foreach (waiting[lane])
    if (waiting[lane] != null)
      waiting[lane].table_before = active_table;
  clear_counters();
  set_run(1);
  while (lanes_pending() > 0)
    wait_cycles(4);

  for (int row = 0; row < rows; row++) begin
    track.delete();
    for (int column = 2; column < 8; column++)
      if (!((16 * row + column) inside {used}))
        track.push_back(16 * row + column);
    if (!pixels_free(track))
      continue;
    hit_group = new_event("after_reset");
    add_track(hit_group, track, next_time(event_spacing()), 2);
    send_event(hit_group);
  end
  finish_traffic(0, 1000, 20000);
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

  // first window after power-up with hits
  filled_first_window("first window with hits after power-up", "powerup_filled_window", 0);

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
        held_write_issued();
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
        check_held_word("WINDOW_LEN", value, old_length, 240 + phase, $sformatf("in phase %0d", phase));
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
    if (!ahb_last_error && ahb_last_data[31:8] != {ID_UPPER, ID_REVISION})
      fail($sformatf("ID reads %h in the first access after a core reset", ahb_last_data));
    repeat (4) @(posedge hclk);
    ahb_check(REG_GRACE, 64);
  end

  // first window after a core reset with no hit
  core_reset(20);
  wait_cycles(20);
  empty_first_window("empty first window after a core reset", "reset_empty_window", 0);

  // first window after a core reset with hits
  core_reset(20);
  wait_cycles(20);
  filled_first_window("first window with hits after a core reset", "reset_filled_window", 0);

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

  // short core reset pulses, each followed by accesses in the first cycles after it
  delay_access_pulses();
  traffic_pulses();
  bist_pulses();

  // shortest fabric and wrapper reset pulses, each followed by accesses from the first cycle after it
  fabric_pulses();
  wrapper_pulses();

  // fabric reset before the core can see a held write
  held_word_case();

  // wrapper reset alone during memory BIST
  mbist_abort_case();

  // core reset in test mode, released between two wrck edges
  test_mode_reset_case();
endtask

// test_mode changes only while clk_core, hclk and wrck are all low, so that
// neither clock mux gives the core or the fabric a short pulse.
task automatic set_test_mode(bit value);
  do
    @(negedge clk_core);
  while (hclk !== 1'b0 || wrck !== 1'b0);
  test_mode = value;
endtask

// Test mode bypasses the reset synchronizer, so rst_core_n acts and releases
// between two edges of wrck, which clocks the core. A record taken at the
// edge before the reset has left the block, and the reset clears every
// counter, so CLUSTER_COUNT reads 0 afterwards.
task automatic test_mode_reset_case();
  int        pixels[$];
  hit_event  hit_group;
  longint    start;
  longint    value;
  bit [31:0] status;

  pixels = {16 * 2 + 5};
  fresh_tables();
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  ready_percent = 0;
  hit_group = new_event("test_mode_reset");
  add_pixel(hit_group, pixels[0], next_time(event_spacing()), 20, 800, 800, 0);
  send_event(hit_group);
  start = cycle;
  while (clu_valid !== 1'b1 && cycle - start < 3000)
    wait_cycles(4);
  if (clu_valid !== 1'b1)
    fail("no record waiting before the switch to test mode");

  manual_output = 1;
  clu_ready     = 0;
  set_test_mode(1);
  @(negedge wrck);
  clu_ready = 1;
  @(posedge wrck);
  #1;
  if (clu_valid !== 1'b0)
    fail("the waiting record was not taken at a wrck edge in test mode");
  @(negedge wrck);
  clu_ready = 0;
  #5;
  rst_core_n = 0;
  abandon_events();
  #5;
  rst_core_n = 1;
  repeat (4) @(posedge wrck);
  #1;
  if (clu_valid !== 1'b0)
    fail("clu_valid high after a core reset in test mode");
  for (int lane = 0; lane < 4; lane++)
    if (hit_ready[lane] !== 1'b0)
      fail($sformatf("hit%0d_ready high after a core reset in test mode", lane));
  set_test_mode(0);

  for (int lane = 0; lane < 4; lane++)
    hits_model[lane] = 0;
  clusters_received    = 0;
  zero_weight_received = 0;
  repeats_expected     = 0;
  lost_expected        = 0;
  manual_output        = 0;
  ready_percent        = 100;
  repeat (10) @(posedge hclk);

  read_counter(REG_CLUSTER_COUNT, value);
  if (value != 0)
    fail($sformatf("CLUSTER_COUNT %0d after a core reset in test mode, expected 0", value));
  for (bit [15:0] address = REG_HIT_COUNT; address <= REG_WINDOW_COUNT; address += 4)
    ahb_check(address, 0);
  read_status(status);
  if (status[STATUS_CAL_VALID])
    fail("CAL_VALID still set after a core reset in test mode");

  // the block works again once configured
  pixels.delete();
  for (int p = 0; p < 128; p++)
    pixels.push_back(p);
  fresh_tables();
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  steady_traffic(6, 40, 7);
  finish_traffic(0, 1500, 20000);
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

// A March with one read data bit stuck on the given macros: those, and only
// those, report fail, and all 16 report done.
task automatic faulted_march(bit [15:0] faulty);
  bit [63:0] captured;
  if (fault_probes == 0) begin
    $display("MBIST: stuck-at faults are planted only in the build with the bound checks");
    return;
  end
  if (fault_probes != 16) begin
    fail($sformatf("%0d macros found for the stuck-at fault, expected 16", fault_probes));
    return;
  end
  fault_mask = faulty;
  run_march(captured);
  fault_mask = '0;
  $display("MBIST register %h with stuck-at bits on macros %h", captured[MBIST_DR_W - 1:0], faulty);
  if (captured[MBIST_DONE_LSB +: 16] != 16'hffff)
    fail($sformatf("done %h with stuck-at bits on macros %h, expected ffff", captured[MBIST_DONE_LSB +: 16], faulty));
  if (captured[MBIST_FAIL_LSB +: 16] != faulty)
    fail($sformatf("fail %h with stuck-at bits on macros %h", captured[MBIST_FAIL_LSB +: 16], faulty));
endtask

// BIST is entered while a bank of isolated seeds is being clustered with the
// output held, so that most seeds wait, and the window timer passes
// WINDOW_LIMIT during the hold. A seed is counted only as it is marked used,
// no used bit is set twice in a window, and the exit keeps the counters
// (*Cluster timer: block implementation specification*, sections 6.5, 6.3
// and 7.4), so DROP_COUNT can step at most once for each seed that gave no
// record. The stop at the entry leaves open whether the seed held at the
// limit drops during the hold, so the step is bounded rather than fixed.
task automatic limit_during_bist(int pixels[$]);
  localparam int LIMIT  = 2000;
  localparam int BEYOND = 3000;
  int        seeds[$];
  hit_event  hit_group;
  longint    window;
  longint    earliest;
  longint    latest;
  longint    start;
  longint    drops_before;
  longint    drops_after;
  int        unrecorded;
  int        step;

  for (int row = 8; row < 16; row++)
    for (int column = 2; column < 16; column += 4)
      seeds.push_back(16 * row + column);
  configure(200, 4000, 64, 16, 0, 64, 1, seeds, 2);

  // all seeds in one bank
  ahb_write(REG_WINDOW_LEN, 16'hffff);
  ahb_write(REG_WINDOW_LIMIT, 16'hffff);
  ready_percent = 0;
  foreach (seeds[i]) begin
    hit_group = new_event("bist_limit_seed");
    hit_group.exact = 1;
    add_pixel(hit_group, seeds[i], next_time(event_spacing()), 20, 800, 800, 0);
    send_event(hit_group);
  end
  wait_lanes_empty();
  force_boundary(window, earliest, latest);
  ahb_write(REG_WINDOW_LIMIT, LIMIT);

  // A record at the held output shows that clustering has started. The
  // engines and the FIFO hold far fewer clusters than the bank has seeds.
  start = cycle;
  while (clu_valid !== 1'b1 && cycle - start < 2000)
    wait_cycles(1);
  if (clu_valid !== 1'b1)
    fail("BIST at the window limit: no record reached the held output, so clustering never started");
  wait_cycles(100);
  read_counter(REG_DROP_COUNT, drops_before);

  quiet_output = 1;
  enter_bist();
  if (cycle >= earliest + LIMIT)
    fail($sformatf("BIST at the window limit: entry done %0d cycles after the swap, not before WINDOW_LIMIT %0d",
                   cycle - earliest, LIMIT));
  $display("MBIST entered %0d to %0d cycles after the swap, WINDOW_LIMIT %0d", cycle - latest, cycle - earliest,
           LIMIT);
  wait_cycles(int'(latest + LIMIT + BEYOND - cycle));
  wir_write(WIR_BYPASS);

  read_counter(REG_DROP_COUNT, drops_after);
  step       = int'((drops_after - drops_before) & 16'hffff);
  unrecorded = seeds.size() - int'(clusters_received);
  $display("MBIST held across WINDOW_LIMIT: DROP_COUNT stepped by %0d, %0d seeds gave no record", step, unrecorded);
  if (step > unrecorded)
    fail($sformatf("DROP_COUNT stepped by %0d over a BIST hold across WINDOW_LIMIT, above the %0d seeds without a record",
                   step, unrecorded));

  ahb_write(REG_WINDOW_LEN, cfg_window_len);
  ahb_write(REG_WINDOW_LIMIT, cfg_window_limit);
  ready_percent = 100;
  recover_after_bist(pixels);
endtask

task automatic test_mbist();
  int        pixels[$];
  bit [63:0] captured;
  longint    windows;

  bist_exit_clear();

  // start capture and COMMIT in BIST
  bist_start_capture();
  bist_commit_case();

  // first window after a BIST exit with no hit, and no swap between the two
  long_windows(255, 16);
  enter_bist();
  run_march(captured);
  if (captured[MBIST_DR_W - 1:0] != {16'h0000, 16'hffff, 1'b0})
    fail($sformatf("MBIST register %h before the empty first window, expected 1fffe", captured[MBIST_DR_W - 1:0]));
  wir_write(WIR_BYPASS);
  bist_hold = 0;
  wait_cycles(50);
  quiet_output = 0;
  read_counter(REG_WINDOW_COUNT, windows);
  empty_first_window("empty first window after a BIST exit", "bist_empty_window", windows);

  // first window after a BIST exit with hits
  enter_bist();
  run_march(captured);
  if (captured[MBIST_DR_W - 1:0] != {16'h0000, 16'hffff, 1'b0})
    fail($sformatf("MBIST register %h before the first window with hits, expected 1fffe", captured[MBIST_DR_W - 1:0]));
  wir_write(WIR_BYPASS);
  bist_hold = 0;
  wait_cycles(50);
  quiet_output = 0;
  read_counter(REG_WINDOW_COUNT, windows);
  filled_first_window("first window with hits after a BIST exit", "bist_filled_window", windows);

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

  // the lane 2 calibration macro alone, then every other one
  faulted_march(16'h0400);
  faulted_march(16'hfbff);
  wir_write(WIR_BYPASS);
  check_bypass();
  recover_after_bist(pixels);

  // window limit passed while BIST holds a bank with waiting seeds
  limit_during_bist(pixels);

  // abort with wrstn in the middle of a March
  mbist_abort_case();
endtask

// ============================================================================
// Short core reset pulses
// ============================================================================

// AHB accesses to the delay SRAMs, with a short core reset pulse in each
// core cycle of the access in turn. A round gives each lane one access to
// one word, writes on two lanes and reads on the other two, then enters and
// leaves memory BIST, around which every memory enable must be low. An
// access enable that a pulse left set would still be there, since no other
// access to that macro comes between. No March runs, so the words are read
// back after it.
task automatic delay_access_pulses();
  int        pixels[$];
  int        span;
  longint    start;
  bit [15:0] location[4];
  bit [31:0] old_word[4];
  bit [31:0] new_word[4];
  bit        written[4];
  bit        refused[4];
  bit [31:0] value;
  int        refusals;
  int        address;

  block_pixels(pixels);
  fresh_tables();
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  address = 201;
  for (int lane = 0; lane < 4; lane++) begin
    location[lane] = DELAY_BASE + 16'h400 * lane + 16'(4 * address);
    old_word[lane] = 32'h5a5a_0c0c ^ lane;
    write_delay(lane, address, old_word[lane]);
  end

  // core cycles from the address phase of a delay access to its end
  fork
    ahb_transfer(0, location[0], 0);
    begin
      wait (ahb_hsel === 1'b1);
      start = cycle;
    end
  join
  span = int'(cycle - start) + 1;
  refusals = 0;

  for (int k = 0; k <= span; k++) begin
    for (int lane = 0; lane < 4; lane++) begin
      written[lane]  = (lane + k) % 2 == 0;
      new_word[lane] = ~old_word[lane];
      ahb_write(REG_WINDOW_LEN, 300);
      fork
        ahb_transfer(written[lane], location[lane], new_word[lane]);
        begin
          wait (ahb_hsel === 1'b1);
          repeat (k) @(posedge clk_core);
          core_pulse((lane < 2) ? CORE_PULSE_NS : 0.6 * core_period, 0.1 + 0.05 * lane);
        end
      join
      refused[lane] = ahb_last_error;
      if (refused[lane])
        refusals++;
      if (!written[lane] && !refused[lane] && ahb_last_data !== old_word[lane])
        fail($sformatf("delay word %0d of lane %0d read as %h across a core reset pulse, holds %h",
                       address, lane, ahb_last_data, old_word[lane]));
      check_after_reset(0, lane == 0);
    end

    wir_write(WIR_MBIST);
    wait_cycles(30);
    read_status(value);
    if (!value[STATUS_BIST_ACTIVE])
      fail("STATUS.BIST_ACTIVE clear after the MBIST instruction");
    wir_write(WIR_BYPASS);
    wait_cycles(30);

    // A refused write may or may not have reached the macro.
    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(location[lane], value);
      if (written[lane] && !refused[lane] && value !== new_word[lane])
        fail($sformatf("delay word %0d of lane %0d reads %h after a write answered OKAY, expected %h",
                       address, lane, value, new_word[lane]));
      if ((!written[lane] || refused[lane]) && value !== old_word[lane] && !(written[lane] && value === new_word[lane]))
        fail($sformatf("delay word %0d of lane %0d reads %h after a core reset pulse, expected %h",
                       address, lane, value, old_word[lane]));
      old_word[lane] = {16'(k + 1), 16'(lane)};
      write_delay(lane, address, old_word[lane]);
    end
  end
  for (int lane = 0; lane < 4; lane++)
    ahb_check(location[lane], old_word[lane]);
  if (refusals == 0)
    fail("no delay access was still pending at its pulse, so the case was not reached");
  $display("short core reset pulses in %0d delay accesses over %0d core cycles: %0d answered ERROR",
           4 * (span + 1), span + 1, refusals);
  resume_after_reset(pixels, 4);
endtask

// Short core reset pulses in mid-traffic, at three widths and phases, with
// records waiting at the output.
task automatic traffic_pulses();
  int       pixels[$];
  int       track[$];
  hit_event hit_group;
  real      width[3];
  real      start[3];

  block_pixels(pixels);
  width = '{CORE_PULSE_NS, 0.45 * core_period, 0.8 * core_period};
  start = '{0.7, 0.4, 0.1};
  for (int k = 0; k < 3; k++) begin
    ready_percent = 30;
    fork
      for (int n = 0; n < 12; n++) begin
        track_pixels(random_range(0, 3), random_range(0, 5), random_range(2, 6), 0, track);
        track = track.find(p) with (pixel_column(p) < 8);
        if (pixels_free(track)) begin
          hit_group = new_event("pulse_traffic");
          add_track(hit_group, track, next_time(event_spacing()), 2);
          send_event(hit_group);
        end
        wait_cycles(20);
      end
      begin
        wait_cycles(90 + 37 * k);
        core_pulse(width[k], start[k]);
        check_after_reset(0, k == 0);
      end
    join
    abandon_events();
    ready_percent = 100;
    resume_after_reset(pixels, 4);
  end
endtask

// Short core reset pulses during memory BIST. The March stops at once and
// its results are cleared. The WIR still holds MBIST, so the core enters
// BIST again, and a start bit still at 1 begins a new run.
task automatic bist_pulses();
  int        pixels[$];
  bit [63:0] start;
  bit [63:0] captured;
  longint    start_cycle;
  longint    pulsed;
  longint    begin_ns;

  block_pixels(pixels);
  start = 64'h1 << MBIST_START_BIT;
  fresh_tables();
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);
  enter_bist();

  // a pulse in a run with the start bit at 1: a new run takes a full March
  start_march(start_cycle);
  wait_cycles(1000);
  core_pulse(0.6 * core_period, 0.3);
  pulsed = pulse_cycle;
  check_after_reset(1);
  begin_ns = longint'($realtime);
  do
    dr_scan(start, MBIST_DR_W, captured);
  while ((captured[MBIST_START_BIT] || captured[MBIST_DONE_LSB +: 16] != 16'hffff) &&
         longint'($realtime) - begin_ns < 100000);
  if (capture_cycle - pulsed < MARCH_CYCLES)
    fail($sformatf("run over %0d core cycles after a short core reset in a March, so the reset did not stop it",
                   capture_cycle - pulsed));
  if (captured[MBIST_DONE_LSB +: 16] != 16'hffff || captured[MBIST_FAIL_LSB +: 16] != 0)
    fail($sformatf("MBIST register %h after the run that the start bit began after a core reset",
                   captured[MBIST_DR_W - 1:0]));

  // the results of that run, the start bit back at 0, then a pulse
  dr_scan(0, MBIST_DR_W, captured);
  core_pulse(CORE_PULSE_NS, 0.5);
  check_after_reset(1, 0);
  dr_scan(0, MBIST_DR_W, captured);
  if (captured[MBIST_DR_W - 1:0] != 0)
    fail($sformatf("MBIST register %h after a short core reset, expected the results cleared",
                   captured[MBIST_DR_W - 1:0]));

  // a pulse in a run with the start bit back at 0: no run follows
  start_march(start_cycle);
  wait_cycles(1000);
  dr_scan(0, MBIST_DR_W, captured);
  core_pulse(CORE_PULSE_NS, 0.8);
  check_after_reset(1, 0);
  wait_cycles(LEAD_CYCLES + CROSSING_CYCLES);
  dr_scan(0, MBIST_DR_W, captured);
  if (captured[MBIST_DR_W - 1:0] != 0)
    fail($sformatf("MBIST register %h after a short core reset in a March with the start bit at 0, expected it stopped and cleared",
                   captured[MBIST_DR_W - 1:0]));

  wir_write(WIR_BYPASS);
  bist_hold = 0;
  wait_cycles(50);
  quiet_output = 0;
  resume_after_reset(pixels, 4);
endtask

// ============================================================================
// Short fabric and wrapper reset pulses
// ============================================================================

// shortest low pulses that give the whole reset, and the clocks they sit in
localparam real FABRIC_PULSE_NS  = 1.0;
localparam real WRAPPER_PULSE_NS = 2.0;
localparam real HCLK_PERIOD_NS   = 20.0;
localparam real WRCK_PERIOD_NS   = 50.0;

// Transfers driven here rather than by the master process, so that an
// address phase can meet the first rising hclk edge after a fabric reset.
// The master process must be idle. The address phase is driven at once, and
// the next rising edge takes it.
task automatic fabric_address(bit write, bit [15:0] address);
  if (ahb_completed != ahb_issued)
    fail("direct AHB transfer while the master process is busy");
  if (ahb_hreadyout !== 1'b1)
    fail($sformatf("HREADYOUT %b at the address phase of %h", ahb_hreadyout, address));
  ahb_hsel   = 1'b1;
  ahb_haddr  = address;
  ahb_htrans = 2'b10;
  ahb_hwrite = write;
  ahb_hsize  = 3'd2;
endtask

task automatic fabric_response(input bit [31:0] write_data, output bit error, output bit [31:0] read_data);
  int waits;
  @(posedge hclk);
  ahb_hsel   <= 1'b0;
  ahb_htrans <= 2'b00;
  ahb_hwdata <= write_data;
  waits = 0;
  do begin
    @(posedge hclk);
    waits++;
  end while (ahb_hreadyout !== 1'b1 && waits < 200);
  if (ahb_hreadyout !== 1'b1)
    fail("no AHB response in 200 hclk cycles");
  error     = (ahb_hresp === 1'b1);
  read_data = ahb_hrdata;
endtask

// A low pulse on hresetn the given time after the rising hclk edge at which
// the caller stands, spanning no edge. A transfer still held is left, as the
// reset would make the bus master do.
real fabric_pulse_time;

task automatic fabric_pulse(real start, bit held);
  if (start + FABRIC_PULSE_NS + 0.5 > HCLK_PERIOD_NS)
    fail($sformatf("a fabric reset pulse from %0.1f ns reaches the next hclk edge", start));
  #(start);
  if (held && ahb_hreadyout !== 1'b0)
    fail("the write ended before its fabric reset pulse");
  fabric_pulse_time = $realtime;
  hresetn = 0;
  #(FABRIC_PULSE_NS / 2.0);
  if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
    fail($sformatf("HREADYOUT %b and HRESP %b during a fabric reset pulse, expected 1 and 0",
                   ahb_hreadyout, ahb_hresp));
  #(FABRIC_PULSE_NS / 2.0);
  hresetn    = 1;
  ahb_hsel   = 1'b0;
  ahb_htrans = 2'b00;
endtask

// A write to the core side held in the bridge, with a fabric reset pulse
// after the given number of data phase edges. The edge that ends the first
// data phase cycle raises the request, and the time of the pulse after that
// edge is returned.
task automatic held_write_pulse(input bit [15:0] address, input bit [31:0] data, input int edges,
                                input real start, output real after_data);
  real data_edge;
  held_write_issued();
  fabric_address(1, address);
  @(posedge hclk);
  ahb_hsel   <= 1'b0;
  ahb_htrans <= 2'b00;
  ahb_hwdata <= data;
  data_edge  = $realtime + HCLK_PERIOD_NS;
  repeat (edges) @(posedge hclk);
  fabric_pulse(start, 1);
  after_data = fabric_pulse_time - data_edge;
endtask

// configuration registers against what the bench wrote
task automatic check_configuration(string after);
  bit [31:0] value;
  ahb_read(REG_CTRL, value);
  if (value[1:0] != {(cfg_direction < 0) ? 1'b1 : 1'b0, 1'b1})
    fail($sformatf("CTRL %h after %s", value, after));
  ahb_read(REG_WINDOW_LEN, value);
  if (value != cfg_window_len)
    fail($sformatf("WINDOW_LEN %0d after %s, written %0d", value, after, cfg_window_len));
  ahb_read(REG_WINDOW_LIMIT, value);
  if (value != cfg_window_limit)
    fail($sformatf("WINDOW_LIMIT %0d after %s, written %0d", value, after, cfg_window_limit));
  ahb_read(REG_GRACE, value);
  if (value != cfg_grace)
    fail($sformatf("GRACE %0d after %s, written %0d", value, after, cfg_grace));
  ahb_read(REG_TIME_WINDOW, value);
  if (value != model.time_window)
    fail($sformatf("TIME_WINDOW %0d after %s, written %0d", value, after, model.time_window));
  ahb_read(REG_SEED_THRESHOLD, value);
  if (value != model.seed_threshold)
    fail($sformatf("SEED_THRESHOLD %0d after %s, written %0d", value, after, model.seed_threshold));
  ahb_read(REG_POS_THRESHOLD, value);
  if (value != model.pos_threshold)
    fail($sformatf("POS_THRESHOLD %0d after %s, written %0d", value, after, model.pos_threshold));
endtask

// counters against the bench's counts, WINDOW_COUNT not below its last value
task automatic check_counts_kept(longint windows, string after);
  longint value;
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(REG_HIT_COUNT + 4 * lane, value);
    if (value != hits_model[lane])
      fail($sformatf("HIT_COUNT%0d %0d after %s, expected %0d", lane, value, after, hits_model[lane]));
  end
  read_counter(REG_CLUSTER_COUNT, value);
  if (value != clusters_received)
    fail($sformatf("CLUSTER_COUNT %0d after %s, records received %0d", value, after, clusters_received));
  read_counter(REG_WINDOW_COUNT, value);
  if (windows == 0 || value < windows)
    fail($sformatf("WINDOW_COUNT %0d after %s, %0d before it", value, after, windows));
endtask

// hresetn pulses of the shortest width: idle, in each phase of a held
// write to WINDOW_LEN, and in held writes during traffic. The core keeps
// its configuration and traffic, and a held word is never executed by a
// core that could not yet have taken it.
task automatic fabric_pulses();
  int        pixels[$];
  longint    windows;
  longint    value;
  longint    start_cycle;
  bit        error;
  bit [31:0] data;
  bit [31:0] old_length;
  bit [31:0] new_length;
  int        span;
  int        edges[$];
  real       start[$];
  real       after_data;
  int        outcome;
  int        outcomes[3];
  int        executed;
  real       before_second;

  for (int p = 0; p < 128; p++)
    pixels.push_back(p);
  fresh_tables();
  configure(200, 4000, 64, 16, 0, 64, 1, pixels, 2);

  // idle, then a write and a read from the first cycle after the pulse
  wait_cycles(300);
  read_counter(REG_WINDOW_COUNT, windows);
  check_ready_high = 1;
  @(posedge hclk);
  fabric_pulse(7.0, 0);
  #0.5;
  fabric_address(1, REG_WINDOW_LIMIT);
  fabric_response(cfg_window_limit + 1, error, data);
  if (error)
    fail("ERROR for a write in the first cycle after a fabric reset pulse");
  cfg_window_limit++;
  #0.5;
  fabric_address(0, REG_WINDOW_LIMIT);
  fabric_response(0, error, data);
  if (error || data != cfg_window_limit)
    fail($sformatf("WINDOW_LIMIT read %s %0d in the second transfer after a fabric reset pulse, written %0d",
                   error ? "ERROR" : "OKAY", data, cfg_window_limit));
  check_configuration("an idle fabric reset pulse");
  check_counts_kept(windows, "an idle fabric reset pulse");
  read_counter(REG_WINDOW_COUNT, windows);
  start_cycle = cycle;
  wait_cycles(1000);
  read_counter(REG_WINDOW_COUNT, value);
  if (value - windows < (cycle - start_cycle) / (cfg_window_len + 1) - 1)
    fail($sformatf("WINDOW_COUNT stepped %0d in %0d cycles of %0d-cycle windows after a fabric reset pulse",
                   value - windows, cycle - start_cycle, cfg_window_len + 1));
  check_ready_high = 0;

  // length of a held register write, in data phase edges
  @(posedge hclk);
  #2;
  fabric_address(1, REG_WINDOW_LEN);
  span = 0;
  @(posedge hclk);
  ahb_hsel   <= 1'b0;
  ahb_htrans <= 2'b00;
  ahb_hwdata <= cfg_window_len;
  do begin
    @(posedge hclk);
    span++;
  end while (ahb_hreadyout !== 1'b1 && span < 200);
  if (span < 4)
    fail($sformatf("a core register write took %0d data phase edges, too few to hold it", span));

  // The first data phase cycle, then every clk_core phase of the next one,
  // then one pulse in each later cycle of the access. The first transfer
  // after each pulse alternates between a read and a write.
  edges = {0, 0, 0};
  start = {2.0, 9.0, 16.0};
  for (real offset = 0.5; offset < 15.0; offset += 1.0) begin
    edges.push_back(1);
    start.push_back(offset);
  end
  for (int k = 2; k <= span - 3; k++) begin
    edges.push_back(k);
    start.push_back(9.0);
  end
  outcomes   = '{0, 0, 0};
  executed   = 0;
  old_length = cfg_window_len;
  foreach (edges[n]) begin
    new_length = 300 + n;
    @(posedge hclk);
    #3;
    held_write_pulse(REG_WINDOW_LEN, new_length, edges[n], start[n], after_data);
    outcome = held_word_outcome(held_request_edge, fabric_fall_time);
    #0.5;
    if (n % 2 == 0) begin
      fabric_address(0, REG_WINDOW_LEN);
      fabric_response(0, error, data);
      if (error)
        fail("ERROR for a read in the first cycle after a fabric reset pulse");
    end else begin
      fabric_address(1, REG_WINDOW_LIMIT);
      fabric_response(cfg_window_limit + 1, error, data);
      if (error)
        fail("ERROR for a write in the first cycle after a fabric reset pulse");
      cfg_window_limit++;
      ahb_read(REG_WINDOW_LEN, data);
    end
    check_held_word("WINDOW_LEN", data, old_length, new_length, "pulse");
    outcomes[outcome]++;
    if (data == new_length) begin
      executed++;
      cfg_window_len = new_length;
    end

    // no late execution, and nothing else written
    repeat (40) @(posedge hclk);
    check_configuration($sformatf("a fabric reset pulse %0.1f ns after the write data", after_data));
    if (cfg_window_len != old_length) begin
      cfg_window_len = old_length;
      ahb_write(REG_WINDOW_LEN, old_length);
    end
  end
  $display("fabric reset pulses in %0d held writes of %0d data phase edges: %0d before the core could see the request, %0d after it had taken the word, %0d within 0.5 ns of the edge between, %0d executed",
           edges.size(), span, outcomes[0], outcomes[1], outcomes[2], executed);

  // Held writes to CLEAR and WINDOW_LEN in mid-traffic. The CLEAR pulses
  // fall before the core can see the request, so neither CLEAR is executed,
  // which the counters show at the end of the traffic. The WINDOW_LEN write
  // has the outcome that the time of its pulse gives.
  old_length = cfg_window_len;
  fork
    steady_traffic(10, 40, 7);
    begin
      wait_cycles(60);
      read_counter(REG_WINDOW_COUNT, windows);
      for (int n = 0; n < 3; n++) begin
        if (n == 2) begin
          held_word_write(REG_CLEAR, 1, 0.5, after_data, before_second);
        end else begin
          @(posedge hclk);
          #3;
          held_write_pulse((n == 1) ? REG_WINDOW_LEN : REG_CLEAR, (n == 1) ? 32'd333 : 32'd1, n, 4.0 + 4.5 * n,
                           after_data);
        end
        if (n != 1 && held_word_outcome(held_request_edge, fabric_fall_time) != 0)
          fail($sformatf("a fabric reset pulse in a held CLEAR in traffic came %0.1f ns after the write data, when the core may have taken it",
                         after_data));
        #0.5;
        fabric_address(0, REG_WINDOW_LEN);
        fabric_response(0, error, data);
        if (error)
          fail($sformatf("WINDOW_LEN read ERROR in the first cycle after a fabric reset pulse %0.1f ns after the write data in traffic",
                         after_data));
        else if (n == 1)
          check_held_word("WINDOW_LEN", data, cfg_window_len, 333, "pulse in traffic");
        else if (data != cfg_window_len)
          fail($sformatf("WINDOW_LEN read %0d in the first cycle after a fabric reset pulse in a held CLEAR in traffic, written %0d",
                         data, cfg_window_len));
        if (!error)
          cfg_window_len = data;
        wait_cycles(100);
      end
      read_counter(REG_WINDOW_COUNT, value);
      if (value <= windows)
        fail($sformatf("WINDOW_COUNT %0d after fabric reset pulses in traffic, %0d before them", value, windows));
    end
  join
  finish_traffic(0, 1500, 20000);
  check_configuration("fabric reset pulses in traffic");
  if (cfg_window_len != old_length) begin
    cfg_window_len = old_length;
    ahb_write(REG_WINDOW_LEN, old_length);
  end
endtask

// A low pulse on wrstn from the given time after a rising wrck edge, ended
// before the falling edge, so that the next rising edge is the first after
// it and can take a capture.
task automatic wrapper_pulse(real start);
  if (start + WRAPPER_PULSE_NS + 0.5 > WRCK_PERIOD_NS / 2.0)
    fail($sformatf("a wrapper reset pulse from %0.1f ns reaches the falling wrck edge", start));
  @(posedge wrck);
  #(start);
  wrstn = 0;
  #(WRAPPER_PULSE_NS);
  wrstn = 1;
endtask

// After a wrapper reset in BIST: the core has left BIST with the datapath
// cleared, and configuration, counters, WINDOW_COUNT and the active set are
// kept. Hit ready stays low until the next commit.
task automatic check_after_wrapper_reset(bit active_set, longint windows, string after);
  bit [31:0] status;
  read_status(status);
  if (status[STATUS_BIST_ACTIVE] || status[STATUS_CAL_VALID] || status[STATUS_PENDING])
    fail($sformatf("STATUS %h after %s, expected BIST_ACTIVE, CAL_VALID and COMMIT_PENDING clear", status, after));
  if (status[STATUS_ACTIVE_SET] != active_set)
    fail($sformatf("STATUS.ACTIVE_SET %0d after %s, %0d before it", status[STATUS_ACTIVE_SET], after, active_set));
  check_configuration(after);
  check_counts_kept(windows, after);
endtask

// wrstn pulses of the shortest width: with the WIR at MBIST and no March,
// then in a running March. The first wrapper access after each pulse is a
// capture at the next rising wrck edge.
task automatic wrapper_pulses();
  int        pixels[$];
  bit [31:0] status;
  bit [63:0] captured;
  longint    windows;
  longint    start_cycle;

  // known configuration and counts, whatever the fabric pulses left
  block_pixels(pixels);
  resume_after_reset(pixels, 4);

  // WIR at MBIST, nothing running
  read_status(status);
  read_counter(REG_WINDOW_COUNT, windows);
  enter_bist();
  wrapper_pulse(5.0);
  held_by_reset = 1;
  check_bypass();
  bist_hold = 0;
  check_after_wrapper_reset(status[STATUS_ACTIVE_SET], windows, "a wrapper reset pulse with the WIR at MBIST");
  quiet_output = 0;
  resume_after_reset(pixels, 4);

  // A March aborted. With the WIR at MBIST again nothing runs, since the
  // start bit was cleared, and no macro reports done.
  read_status(status);
  read_counter(REG_WINDOW_COUNT, windows);
  enter_bist();
  start_march(start_cycle);
  #3us;
  wrapper_pulse(12.0);
  held_by_reset = 1;
  check_bypass();
  check_after_wrapper_reset(status[STATUS_ACTIVE_SET], windows, "a wrapper reset pulse in a March");
  wir_write(WIR_MBIST);
  #1us;
  dr_scan(0, MBIST_DR_W, captured);
  if (captured[MBIST_START_BIT])
    fail("running captured after a wrapper reset pulse in a March and the MBIST instruction again");
  while (cycle - start_cycle < MARCH_CYCLES + LEAD_CYCLES + CROSSING_CYCLES)
    wait_cycles(100);
  dr_scan(0, MBIST_DR_W, captured);
  if (captured[MBIST_DR_W - 1:0] != 0)
    fail($sformatf("MBIST register %h a March length after a wrapper reset pulse in the March, expected 0",
                   captured[MBIST_DR_W - 1:0]));
  wir_write(WIR_BYPASS);
  bist_hold = 0;
  wait_cycles(50);
  quiet_output = 0;
  resume_after_reset(pixels, 4);
endtask

// ============================================================================
// Control cases: MBIST start, COMMIT in BIST, held word at a fabric reset
// ============================================================================

// Update of the start bit from 0 to 1, the given number of idle wrck cycles
// after an update of 0. The 0 goes in with bit 1 set, so that a single
// shift then brings a 1 to bit 0. Ends at the falling wrck edge after the
// update edge.
task automatic start_update(int zero_gap, output longint start_cycle);
  bit [63:0] pattern;
  pattern = 64'h2;
  @(negedge wrck);
  selectwir = 0;
  shiftwr   = 1;
  for (int i = 0; i < MBIST_DR_W; i++) begin
    wsi = pattern[i];
    @(negedge wrck);
  end
  shiftwr  = 0;
  updatewr = 1;
  @(negedge wrck);
  updatewr = 0;
  repeat (zero_gap) @(negedge wrck);

  shiftwr = 1;
  wsi     = 0;
  @(negedge wrck);
  shiftwr  = 0;
  updatewr = 1;
  @(negedge wrck);
  updatewr    = 0;
  start_cycle = cycle;
endtask

// Captures at each wrck edge from the first after the start update to the
// given distance. Bit 0 of each is seen on wso, and the last one is shifted
// out whole with the start bit kept at 1.
task automatic capture_after_start(int distance, string run);
  bit [63:0] start;
  bit [63:0] captured;
  start     = 64'h1 << MBIST_START_BIT;
  capturewr = 1;
  for (int k = 1; k <= distance; k++) begin
    @(negedge wrck);
    if (wso !== 1'b1)
      fail($sformatf("%s: bit 0 captured as %b %0d wrck cycles after the start update", run, wso, k));
  end
  capturewr = 0;
  shiftwr   = 1;
  captured  = 0;
  for (int i = 0; i < MBIST_DR_W; i++) begin
    captured[i] = (wso === 1'b1);
    wsi         = start[i];
    @(negedge wrck);
  end
  shiftwr  = 0;
  updatewr = 1;
  @(negedge wrck);
  updatewr = 0;
  @(negedge wrck);
  if (captured[MBIST_DR_W - 1:0] != 1)
    fail($sformatf("%s: MBIST register %h captured %0d wrck cycles after the start update, expected 1",
                   run, captured[MBIST_DR_W - 1:0], distance));
endtask

// captures until the run is over, then its results
task automatic finish_run(longint start_cycle, string run);
  bit [63:0] start;
  bit [63:0] captured;
  longint    begin_ns;
  bit        late;
  start    = 64'h1 << MBIST_START_BIT;
  begin_ns = longint'($realtime);
  late     = 0;
  do begin
    dr_scan(start, MBIST_DR_W, captured);
    if (captured[MBIST_START_BIT] && !late &&
        capture_cycle - start_cycle > MARCH_CYCLES + LEAD_CYCLES + CROSSING_CYCLES) begin
      fail($sformatf("%s: running still captured %0d core cycles after the start", run, capture_cycle - start_cycle));
      late = 1;
    end
  end while (captured[MBIST_START_BIT] && longint'($realtime) - begin_ns < 100000);
  if (captured[MBIST_DR_W - 1:0] != {16'h0000, 16'hffff, 1'b0})
    fail($sformatf("%s: MBIST register %h at the end of the run, expected 1fffe", run, captured[MBIST_DR_W - 1:0]));
endtask

// Captures from the first wrck edge after the start update on, idle lanes.
// The first run is the first since the bench reset, with no results yet,
// and the later ones a few cycles after the start bit was updated to 0,
// with the results of the run before still in the collars. Bit 0 must read
// 1, and bits 32:1 must read 0, from the update edge until the run is over.
task automatic bist_start_capture();
  int     distance[3];
  int     zero_gap[3];
  longint start_cycle;
  string  run;

  distance = '{1, 2, 10};
  zero_gap = '{0, 2, 5};
  wir_write(WIR_MBIST);
  foreach (distance[n]) begin
    run = $sformatf("start capture, run %0d", n + 1);
    start_update(zero_gap[n], start_cycle);
    capture_after_start(distance[n], run);
    finish_run(start_cycle, run);
  end

  wir_write(WIR_BYPASS);
  wait_cycles(50);
endtask

// BIST_ACTIVE with no copy and the given active set
function automatic void check_bist_status(bit [31:0] status, bit active_set, string after);
  if (!status[STATUS_BIST_ACTIVE] || status[STATUS_COPY_BUSY] || status[STATUS_ACTIVE_SET] != active_set)
    fail($sformatf("STATUS %h %s, expected BIST_ACTIVE set, COPY_BUSY clear and ACTIVE_SET %0d",
                   status, after, active_set));
endfunction

// after the exit: CAL_VALID and COMMIT_PENDING clear, the set kept
task automatic check_exit_status(bit active_set, string after);
  bit [31:0] status;
  read_status(status);
  if (status[STATUS_BIST_ACTIVE] || status[STATUS_CAL_VALID] || status[STATUS_PENDING] ||
      status[STATUS_COPY_BUSY] || status[STATUS_ACTIVE_SET] != active_set)
    fail($sformatf("STATUS %h after leaving memory BIST %s, expected only ACTIVE_SET %0d",
                   status, after, active_set));
endtask

// A COMMIT written in BIST, and a commit held behind a running copy when
// BIST is entered. Neither may start a calibration copy while BIST holds
// the macros, and neither changes the active set.
task automatic bist_commit_case();
  int        pixels[$];
  bit [31:0] status;
  bit [63:0] captured;
  bit        active_set;
  bit        done;
  longint    start;

  for (int p = 0; p < 128; p++)
    pixels.push_back(p);
  fresh_tables();
  set_registers(200, 4000, 64, 16, 0, 64, 1);
  set_run(0);
  load_pixels(pixels, 2);
  commit_and_wait();
  read_status(status);
  active_set = status[STATUS_ACTIVE_SET];

  // COMMIT in BIST, then a March
  enter_bist();
  ahb_write(REG_COMMIT, 1);
  read_status(status);
  check_bist_status(status, active_set, "after a COMMIT in memory BIST");
  if (status[STATUS_PENDING])
    fail($sformatf("STATUS %h after a COMMIT in memory BIST, expected COMMIT_PENDING clear", status));
  done = 0;
  fork
    begin
      run_march(captured);
      done = 1;
    end
    while (!done) begin
      read_status(status);
      check_bist_status(status, active_set, "in a March after a COMMIT in memory BIST");
      #2us;
    end
  join
  if (captured[MBIST_DR_W - 1:0] != {16'h0000, 16'hffff, 1'b0})
    fail($sformatf("MBIST register %h after a COMMIT in memory BIST, expected 1fffe", captured[MBIST_DR_W - 1:0]));
  wir_write(WIR_BYPASS);
  bist_hold = 0;
  wait_cycles(50);
  check_exit_status(active_set, "with a COMMIT written in it");
  quiet_output = 0;

  // With RUN clear the first commit starts its copy at once, and the second
  // is held behind it. BIST is entered during that copy.
  read_status(status);
  active_set = !status[STATUS_ACTIVE_SET];
  ahb_write(REG_COMMIT, 1);
  ahb_write(REG_COMMIT, 1);
  wir_write(WIR_MBIST);
  quiet_output = 1;
  read_status(status);
  if (!status[STATUS_COPY_BUSY] || !status[STATUS_PENDING] || status[STATUS_ACTIVE_SET] != active_set)
    fail($sformatf("STATUS %h at the BIST entry, so no commit was held behind a copy", status));

  // the copy ends in the drain, and the held commit starts none
  start = cycle;
  do
    read_status(status);
  while (status[STATUS_COPY_BUSY] && cycle - start < 1200);
  check_bist_status(status, active_set, "after the drain with a commit held at the BIST entry");
  bist_hold = 1;
  run_march(captured);
  if (captured[MBIST_DR_W - 1:0] != {16'h0000, 16'hffff, 1'b0})
    fail($sformatf("MBIST register %h with a commit held at the BIST entry, expected 1fffe",
                   captured[MBIST_DR_W - 1:0]));
  read_status(status);
  check_bist_status(status, active_set, "after a March with a commit held at the BIST entry");
  wir_write(WIR_BYPASS);
  bist_hold = 0;
  wait_cycles(50);
  check_exit_status(active_set, "with a commit held at the entry");
  recover_after_bist(pixels);
endtask

// Rising clk_core edges and hresetn falls as the bench drives them, and the
// address phase edges of the AHB port.
real core_edge_time;
real address_phase_time = -1.0;
real address_gap;
real transfer_end_time  = -1000.0;
bit  address_offered;
bit  slave_waiting;
real held_issue_time;
real held_request_edge;
real fabric_fall_time;

always @(posedge clk_core)
  core_edge_time = $realtime;

// The port is sampled at the falling hclk edge, because the simulator may
// show a block on the rising edge the values that the design has just
// written at it.
always @(negedge hclk) begin
  if (slave_waiting && ahb_hreadyout === 1'b1)
    transfer_end_time = $realtime - HCLK_PERIOD_NS / 2.0;
  slave_waiting   = (ahb_hreadyout === 1'b0);
  address_offered = (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hreadyout === 1'b1);
end

always @(posedge hclk)
  if (address_offered && hresetn === 1'b1) begin
    address_phase_time = $realtime;
    address_gap        = $realtime - transfer_end_time;
  end

// The request of a held write rises at the hclk edge that ends its first
// data-phase cycle, one hclk period after its address phase. Closer to the
// previous core-side transfer it can rise a cycle later, so the bench keeps
// its held writes two cycles or more from it.
always @(negedge hresetn) begin
  fabric_fall_time  = $realtime;
  held_request_edge = (address_phase_time >= held_issue_time) ? address_phase_time + HCLK_PERIOD_NS : -1.0;
  if (held_request_edge >= 0.0 && address_gap < 2.0 * HCLK_PERIOD_NS - 1.0)
    fail($sformatf("a held write %0.1f ns after the previous core-side transfer, so its request edge is not known",
                   address_gap));
end

// A write issued from now on is the one that the next fabric reset finds
function automatic void held_write_issued();
  held_issue_time = $realtime;
endfunction

function automatic real core_edge_after(real moment);
  real edge_time;
  edge_time = core_edge_time;
  while (edge_time > moment)
    edge_time -= core_period;
  while (edge_time <= moment)
    edge_time += core_period;
  return edge_time;
endfunction

// What a fabric reset falling at the given time does to a write whose
// request rose at the given hclk edge: 0 not executed, 1 executed, 2 either.
// The core sees the request from the second clk_core edge after that hclk
// edge. A reset that falls before it stops the transfer, and one that falls
// after it finds the word taken. Either outcome is allowed within 0.5 ns of
// that edge, and the later edge counts too where the first clk_core edge
// lies within 0.5 ns of the request edge.
function automatic int held_word_outcome(real request_edge, real fall);
  real first_edge;
  real second_early;
  real second_late;
  if (request_edge < 0.0 || fall < request_edge)
    return 0;
  first_edge   = core_edge_after(request_edge);
  second_early = first_edge + core_period;
  second_late  = (first_edge - request_edge < 0.5) ? second_early + core_period : second_early;
  if (fall < second_early - 0.5)
    return 0;
  if (fall > second_late + 0.5)
    return 1;
  return 2;
endfunction

// register value after a fabric reset in a held write of new_value
function automatic void check_held_word(string name, bit [31:0] value, bit [31:0] old_value, bit [31:0] new_value, string where);
  int    outcome;
  string moment;
  outcome = held_word_outcome(held_request_edge, fabric_fall_time);
  moment  = (held_request_edge < 0.0) ? "before the request"
                                      : $sformatf("%0.1f ns after the request edge", fabric_fall_time - held_request_edge);
  if (outcome == 0 && value != old_value)
    fail($sformatf("%s %0d after a fabric reset %s %s, before the core could see the request, expected %0d",
                   name, value, where, moment, old_value));
  if (outcome == 1 && value != new_value)
    fail($sformatf("%s %0d after a fabric reset %s %s, after the core had taken the word, expected %0d",
                   name, value, where, moment, new_value));
  if (outcome == 2 && value != old_value && value != new_value)
    fail($sformatf("%s %0d after a fabric reset %s %s, expected %0d or %0d", name, value, where, moment,
                   old_value, new_value));
endfunction

// A register write with hresetn falling between the first and the second
// clk_core edge after the request edge, at the given fraction of that span
// less 0.5 ns on each side. The reset is released 1 ns later, or 2 ns after
// the next hclk edge where that would be more than 9 ns after an hclk edge,
// the input budget of the release.
task automatic held_word_write(input bit [15:0] address, input bit [31:0] data, input real fraction,
                               output real after_request, output real before_second);
  real request_edge;
  real first_edge;
  real fall;
  real release_time;

  @(posedge hclk);
  #3;
  held_write_issued();
  fabric_address(1, address);
  @(posedge hclk);
  ahb_hsel     <= 1'b0;
  ahb_htrans   <= 2'b00;
  ahb_hwdata   <= data;
  request_edge  = $realtime + HCLK_PERIOD_NS;
  first_edge    = core_edge_after(request_edge);
  fall          = first_edge + 0.5 + fraction * (core_period - 1.0);
  release_time  = (fall + FABRIC_PULSE_NS <= request_edge + 9.0) ? fall + FABRIC_PULSE_NS
                                                                  : request_edge + HCLK_PERIOD_NS + 2.0;
  after_request = fall - request_edge;
  before_second = first_edge + core_period - fall;

  #(fall - $realtime);
  if (ahb_hreadyout !== 1'b0)
    fail("the write ended before its fabric reset");
  hresetn = 0;
  #(release_time - $realtime);
  hresetn = 1;
endtask

// Held writes to WINDOW_LEN, each cut by an hresetn pulse that falls
// before the core can have seen the request. None may be executed, and the
// read in the first cycle after the reset returns the old length.
task automatic held_word_case();
  bit [31:0] old_length;
  bit [31:0] new_length;
  bit [31:0] data;
  bit        error;
  bit        kept;
  real       fraction[5];
  real       after_request;
  real       before_second;
  real       earliest;
  real       latest;

  ahb_read(REG_WINDOW_LEN, old_length);
  fraction = '{0.0, 0.25, 0.5, 0.75, 1.0};
  earliest = 1000.0;
  latest   = 0.0;

  for (int n = 0; n < 15; n++) begin
    new_length = 500 + n;
    held_word_write(REG_WINDOW_LEN, new_length, fraction[n % 5], after_request, before_second);
    if (after_request < earliest)
      earliest = after_request;
    if (after_request > latest)
      latest = after_request;

    // first cycle after the reset, then no late execution
    #0.5;
    fabric_address(0, REG_WINDOW_LEN);
    fabric_response(0, error, data);
    kept = !error && data == old_length;
    if (!kept)
      fail($sformatf("WINDOW_LEN read %0s %0d after an hresetn pulse %0.1f ns after the request edge and %0.1f ns before the second clk_core edge, held write of %0d",
                     error ? "ERROR" : "OKAY", data, after_request, before_second, new_length));
    repeat (40) @(posedge hclk);
    ahb_read(REG_WINDOW_LEN, data);
    if (kept && data != old_length)
      fail($sformatf("WINDOW_LEN %0d some time after an hresetn pulse %0.1f ns after the request edge, held write of %0d",
                     data, after_request, new_length));
    if (data != old_length)
      ahb_write(REG_WINDOW_LEN, old_length);
  end
  $display("held word: 15 hresetn pulses from %0.1f to %0.1f ns after the request edge, each before the second clk_core edge",
           earliest, latest);
endtask

// ============================================================================
// counters: the 16-bit event counters across 0xFFFF
// ============================================================================

// Where the counters keep their names (the build with the bound checks on
// the RTL), each case forces them near 0xFFFF and checks them against the
// watch on their event inputs too. Where they do not, as in the flat design
// of the mutation check, each case starts from a CLEAR at 0 instead, and no
// count passes 0xFFFF.
bit counters_forced;

function automatic bit [15:0] counter_address(int index);
  case (index)
    0:       return REG_REPEAT_COUNT;
    1:       return REG_LOST_COUNT;
    2:       return REG_DROP_COUNT;
    default: return REG_ZERO_COUNT;
  endcase
endfunction

function automatic string counter_name(int index);
  case (index)
    0:       return "REPEAT_COUNT";
    1:       return "LOST_COUNT";
    2:       return "DROP_COUNT";
    default: return "ZERO_WEIGHT_COUNT";
  endcase
endfunction

// Force one value into the four counters between two clock edges, with no
// event in flight, or clear them, and read back the value they start from.
task automatic preset_counters(bit [15:0] value, output bit [15:0] base);
  longint read_value;
  while (lanes_pending() > 0)
    wait_cycles(4);
  wait_cycles(20);
  if (counters_forced) begin
    @(negedge clk_core);
    for (int i = 0; i < 4; i++)
      counter_preset[i] = value;
    -> counter_load;
    #2;
    base = value;
  end else begin
    clear_counters();
    base = 0;
  end
  for (int i = 0; i < 4; i++) begin
    read_counter(counter_address(i), read_value);
    if (read_value != base)
      fail($sformatf("%s reads %h after a preset of %h", counter_name(i), read_value[15:0], base));
  end
endtask

// One counter against the value that the case expects and against the watch
task automatic expect_counter(int index, bit [15:0] expected, string what);
  longint value;
  while (lanes_pending() > 0)
    wait_cycles(4);
  wait_cycles(20);
  read_counter(counter_address(index), value);
  if (value != expected || (counters_forced && counter_expected[index] != expected))
    fail($sformatf("%s reads %h %s, expected %h (%h from its events)", counter_name(index), value[15:0], what,
                   expected, counter_expected[index]));
endtask

// One hit on each lane of the mask, all taken in one cycle
task automatic hits_in_one_cycle(bit [39:0] data[4], bit [3:0] lanes);
  queued_hit_t entry;
  longint      taken;
  while (lanes_pending() > 0)
    wait_cycles(2);
  wait_cycles(2);
  entry.event_id = -1;
  entry.index    = 0;
  entry.spacing  = 0;
  hold_lanes = 1;
  for (int lane = 0; lane < 4; lane++)
    if (lanes[lane]) begin
      entry.data = data[lane];
      lane_queue[lane].push_back(entry);
    end
  @(posedge clk_core);
  hold_lanes = 0;
  while (lanes_pending() > 0)
    wait_cycles(1);
  taken = -1;
  for (int lane = 0; lane < 4; lane++)
    if (lanes[lane]) begin
      if (taken < 0)
        taken = lane_last_transfer[lane];
      else if (lane_last_transfer[lane] != taken)
        fail($sformatf("hits on lanes %b were not taken in one cycle", lanes));
    end
endtask

task automatic wait_swap(inout longint windows);
  longint value;
  longint start;
  start = cycle;
  do
    read_counter(REG_WINDOW_COUNT, value);
  while (value == windows && cycle - start < 2000);
  if (value == windows)
    fail("no swap within 2000 cycles");
  windows = value;
endtask

// Pairs split by a swap. The first end of one pixel in each lane of the
// mask is written after the grace period of a swap, and the second ends
// come after the grace period of the next swap, all in one cycle.
task automatic lost_pairs(bit [3:0] lanes, int column);
  bit [39:0] first[4];
  bit [39:0] second[4];
  longint    windows;
  longint    value;
  longint    events;
  bit        done;

  done = 0;
  events = counter_events[1];
  ahb_write(REG_WINDOW_LEN, 150);
  read_counter(REG_WINDOW_COUNT, windows);
  for (int attempt = 0; attempt < 3 && !done; attempt++) begin
    for (int lane = 0; lane < 4; lane++) begin
      first[lane]  = make_hit(2 * pixel_word(16 * lane + column + 4 * attempt), next_time(4), 700, 0);
      second[lane] = make_hit(2 * pixel_word(16 * lane + column + 4 * attempt) + 1, next_time(4), 700, 0);
    end
    wait_swap(windows);
    wait_cycles(cfg_grace + 10);
    hits_in_one_cycle(first, lanes);
    read_counter(REG_WINDOW_COUNT, value);
    if (value != windows)
      continue;
    wait_swap(windows);
    wait_cycles(cfg_grace + 10);
    hits_in_one_cycle(second, lanes);
    read_counter(REG_WINDOW_COUNT, value);
    done = value == windows;
  end
  if (!done)
    fail("the first and second ends of the split pairs did not each fall between two swaps");
  if (counters_forced && counter_events[1] - events != $countones(lanes))
    fail($sformatf("%0d pairs split by a swap stepped LOST_COUNT %0d times", $countones(lanes),
                   counter_events[1] - events));
  ahb_write(REG_WINDOW_LEN, 16'hffff);
endtask

// Isolated pixels while the output is held, so that the engine stops and
// the seeds left at WINDOW_LIMIT are dropped. Gives the drops that the
// watch counted and the records that never came.
task automatic dropped_seeds(output longint drops, output int missing);
  hit_event hit_group;
  longint   events;

  events = counter_events[2];
  ahb_write(REG_WINDOW_LEN, 100);
  ahb_write(REG_WINDOW_LIMIT, 300);
  ready_percent = 0;
  for (int row = 8; row < 16; row++)
    for (int column = 2; column < 16; column += 4) begin
      hit_group = new_event("drop_seed");
      hit_group.exact = 1;
      add_pixel(hit_group, 16 * row + column, next_time(event_spacing()), 20, 800, 800, 0);
      send_event(hit_group);
    end
  while (lanes_pending() > 0)
    wait_cycles(8);
  wait_cycles(1200);
  ready_percent = 100;
  drain(500, 10000);
  missing = missing_records(1);
  foreach (open_events[e])
    open_events[e].abandoned = 1;
  compact_events();
  drops = counter_events[2] - events;
  if (counters_forced && drops < missing)
    fail($sformatf("%0d seeds dropped but %0d records never came", drops, missing));
  ahb_write(REG_WINDOW_LEN, 16'hffff);
  ahb_write(REG_WINDOW_LIMIT, 16'hffff);
endtask

// Real events at the ports step the counters: steps of one, a step of four
// in REPEAT_COUNT and LOST_COUNT, a CLEAR with repeated ends in its cycle,
// and a short core reset with a counter read in the first cycle after it.
task automatic test_counters();
  int          pixels[$];
  bit [39:0]   data[4];
  hit_event    hit_group;
  int          zero_pixel;
  longint      drops;
  int          missing;
  longint      value;
  int          lane;
  bit [15:0]   base;
  queued_hit_t entry;

  counters_forced = counter_watches == 1;
  if (!counters_forced)
    $display("counters: the counters cannot be forced in this build, so every case starts from a CLEAR at 0");

  for (int row = 0; row < 4; row++)
    for (int column = 0; column < 16; column++)
      pixels.push_back(16 * row + column);
  for (int row = 8; row < 16; row++)
    for (int column = 2; column < 16; column += 4)
      pixels.push_back(16 * row + column);
  zero_pixel = 16 * 5 + 9;
  pixels.push_back(zero_pixel);
  configure(16'hffff, 16'hffff, 4, 16, 0, 64, 1, pixels, 2);
  write_delay(pixel_lane(zero_pixel), 4 * pixel_word(zero_pixel) + 2, 32'h0000_0003);

  // steps of one
  preset_counters(16'hfffe, base);
  data[0] = make_hit(2 * pixel_word(0), next_time(4), 700, 0);
  hits_in_one_cycle(data, 4'b0001);
  expect_counter(0, base, "after a first end");
  hits_in_one_cycle(data, 4'b0001);
  expect_counter(0, counter_after(base, 1), "after one repeated end");
  hits_in_one_cycle(data, 4'b0001);
  expect_counter(0, counter_after(base, 2), "after two repeated ends");

  lost_pairs(4'b0001, 4);
  expect_counter(1, counter_after(base, 1), "after one pair split by a swap");
  lost_pairs(4'b0001, 5);
  expect_counter(1, counter_after(base, 2), "after two pairs split by a swap");

  // a bank is clustered after the swap that ends its window
  ahb_write(REG_WINDOW_LEN, 150);
  for (int k = 0; k < 2; k++) begin
    hit_group = new_event("zero_weight");
    hit_group.exact = 1;
    add_pixel(hit_group, zero_pixel, next_time(event_spacing()), 20, 800, 800, 0);
    run_event(hit_group);
    if (hit_group.received.size() != 1 || !hit_group.received[0][56])
      fail("a pixel with weight 0 gave no zero-weight record");
    expect_counter(3, counter_after(base, k + 1), "after zero-weight fits");
  end
  ahb_write(REG_WINDOW_LEN, 16'hffff);

  dropped_seeds(drops, missing);
  if (counters_forced) begin
    if (drops < 2)
      fail($sformatf("%0d seeds dropped from %h, so DROP_COUNT did not pass ffff", drops, base));
    expect_counter(2, counter_after(base, int'(drops)), $sformatf("after %0d dropped seeds", drops));
  end else begin
    read_counter(REG_DROP_COUNT, value);
    if (missing < 2 || value < missing)
      fail($sformatf("DROP_COUNT %0d with %0d records that never came", value, missing));
  end

  // a step of four
  preset_counters(16'hfffd, base);
  for (lane = 0; lane < 4; lane++)
    data[lane] = make_hit(2 * pixel_word(16 * lane + 1), next_time(4), 700, 0);
  hits_in_one_cycle(data, 4'b1111);
  expect_counter(0, base, "after four first ends");
  hits_in_one_cycle(data, 4'b1111);
  expect_counter(0, counter_after(base, 4), "after four repeated ends in one cycle");
  lost_pairs(4'b1111, 6);
  expect_counter(1, counter_after(base, 4), "after four pairs split in one cycle");
  if (counters_forced && (counter_largest_step[0] != 4 || counter_largest_step[1] != 4))
    fail($sformatf("largest steps %0d and %0d of REPEAT_COUNT and LOST_COUNT, expected 4",
                   counter_largest_step[0], counter_largest_step[1]));

  // CLEAR during repeated ends in every cycle
  preset_counters(16'hffff, base);
  entry.event_id = -1;
  entry.index    = 0;
  entry.spacing  = 0;
  hold_lanes = 1;
  for (lane = 0; lane < 4; lane++) begin
    entry.data = make_hit(2 * pixel_word(16 * lane + 12), next_time(4), 700, 0);
    for (int n = 0; n < 300; n++)
      lane_queue[lane].push_back(entry);
  end
  @(posedge clk_core);
  lane_start_cycle[0] = cycle + 2;
  lane_start_cycle[1] = cycle + 2;
  lane_start_cycle[2] = cycle + 3;
  lane_start_cycle[3] = cycle + 3;
  hold_lanes = 0;
  wait_cycles(200);
  ahb_write(REG_CLEAR, 1);
  while (lanes_pending() > 0)
    wait_cycles(8);
  for (lane = 0; lane < 4; lane++)
    lane_start_cycle[lane] = 0;

  // the last hits are still in the lanes when the queues empty, and the
  // watch's count is taken as the expected value below
  wait_cycles(20);
  if (counters_forced) begin
    if (counter_clear_events[0] == 0)
      fail("no repeated end fell in the cycle of the CLEAR write, so the case was not reached");
    expect_counter(0, counter_expected[0], "after a CLEAR among repeated ends");
    $display("counters: CLEAR from ffff met %0d repeated ends in its cycle, %0d counted after it",
             counter_clear_events[0], counter_expected[0]);
  end else begin
    // each lane has made at least 95 repeated ends before the CLEAR write starts
    read_counter(REG_REPEAT_COUNT, value);
    if (value == 0 || value > 4 * (299 - 95))
      fail($sformatf("REPEAT_COUNT %0d after a CLEAR 200 cycles into %0d repeated ends", value, 4 * 299));
  end
  for (int i = 1; i < 4; i++)
    expect_counter(i, 16'h0000, "after a CLEAR");
  clear_counters();

  // a short core reset, and a read in the first cycle after it
  preset_counters(16'hffff, base);
  core_pulse(CORE_PULSE_NS);
  ahb_transfer(0, REG_REPEAT_COUNT, 0);
  if (!ahb_last_error && ahb_last_data != 0)
    fail($sformatf("REPEAT_COUNT reads %h in the first access after a core reset from %h", ahb_last_data, base));
  repeat (5) @(posedge hclk);
  for (int i = 0; i < 4; i++)
    expect_counter(i, 16'h0000, "after a short core reset");
endtask
