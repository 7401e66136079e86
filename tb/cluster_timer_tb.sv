// ---------------------------------------------------------------------------
// cluster_timer_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`include "model/cluster_model.sv"

package cluster_bench_pkg;

  import cluster_model_pkg::*;

  // one possible set of records of an event
  class outcome;
    record_t records[$];
    bit      side[$];
    bit      split;
  endclass

  // the hits of one track or group, and what came out of them
  class hit_event;
    int               id;
    string            name;
    int               lane[$];
    bit [39:0]        data[$];
    longint           accepted_at[$];
    int               accepted_count;
    calibration_table table_before;
    calibration_table table_after;
    outcome           outcomes[$];
    bit               predicted;
    bit               partitioned;
    bit               exact;
    bit               abandoned;
    record_t          received[$];
    bit [1:0]         received_window[$];
    longint           received_cycle[$];
    bit               closed;
    int               repeats;
    int               spacing[$];
  endclass

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // A 16-bit event counter after a step of the given size. It wraps.
  function automatic bit [15:0] counter_after(bit [15:0] value, int step);
    return value + 16'(step);
  endfunction

  // Macro number 4L + k from an instance path, in the RTL or a netlist
  function automatic int macro_number(string path);
    int lane;
    int kind;
    lane = -1;
    kind = -1;
    for (int l = 0; l < 4; l++)
      if (contains(path, $sformatf("g_lane[%0d]", l)))
        lane = l;
    if (contains(path, "g_bank[0]"))
      kind = 0;
    else if (contains(path, "g_bank[1]"))
      kind = 1;
    else if (contains(path, "u_cal_sram"))
      kind = 2;
    else if (contains(path, "u_delay_sram"))
      kind = 3;
    return (lane < 0 || kind < 0) ? -1 : 4 * lane + kind;
  endfunction

  // Clock gates by what opens them with the block configured, running and
  // given no hits: 1 nothing, 2 the swap and the seed search of an empty
  // bank, 0 not watched.
  function automatic int gate_kind(string path);
    string shut[$];
    string swapped[$];
    shut = {"u_hit_count_gate", "u_event_count_gate", "u_pipeline_gate", "u_stage1_gate", "u_stage2_gate",
            "u_stage3_gate", "u_stage4_gate", "u_stage5_gate", "u_newest_gate", "u_copy_gate", "u_ahb_gate",
            "u_cal_pins_gate", "u_delay_pins_gate", "u_read_gate", "u_collar_gate", "u_engine_gate",
            "u_grow_gate", "u_fit_gate", "u_state_gate", "u_entries_gate", "u_sequence_gate", "u_march_gate"};
    swapped = {"u_lane_gate", "u_map_gate", "u_window_gate", "u_dispatcher_gate", "u_search_gate",
               "u_used_gate", "u_slot_gate"};
    foreach (shut[i])
      if (contains(path, {shut[i], "."}))
        return 1;
    foreach (swapped[i])
      if (contains(path, {swapped[i], "."}))
        return 2;
    return 0;
  endfunction

endpackage

module cluster_timer_tb;

  import ct_pkg::*;
  import cluster_model_pkg::*;
  import cluster_bench_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] REG_ID             = 16'h000;
  localparam bit [15:0] REG_CTRL           = 16'h004;
  localparam bit [15:0] REG_STATUS         = 16'h008;
  localparam bit [15:0] REG_COMMIT         = 16'h00C;
  localparam bit [15:0] REG_WINDOW_LEN     = 16'h010;
  localparam bit [15:0] REG_WINDOW_LIMIT   = 16'h014;
  localparam bit [15:0] REG_GRACE          = 16'h018;
  localparam bit [15:0] REG_TIME_WINDOW    = 16'h01C;
  localparam bit [15:0] REG_SEED_THRESHOLD = 16'h020;
  localparam bit [15:0] REG_POS_THRESHOLD  = 16'h024;
  localparam bit [15:0] REG_CLEAR          = 16'h03C;
  localparam bit [15:0] REG_HIT_COUNT      = 16'h040;
  localparam bit [15:0] REG_REPEAT_COUNT   = 16'h050;
  localparam bit [15:0] REG_LOST_COUNT     = 16'h054;
  localparam bit [15:0] REG_DROP_COUNT     = 16'h058;
  localparam bit [15:0] REG_CLUSTER_COUNT  = 16'h05C;
  localparam bit [15:0] REG_ZERO_COUNT     = 16'h060;
  localparam bit [15:0] REG_WINDOW_COUNT   = 16'h064;
  localparam bit [15:0] CAL_BASE           = 16'h1000;
  localparam bit [15:0] DELAY_BASE         = 16'h2000;

  localparam int STATUS_CAL_VALID   = 0;
  localparam int STATUS_PENDING     = 1;
  localparam int STATUS_COPY_BUSY   = 2;
  localparam int STATUS_ACTIVE_SET  = 3;
  localparam int STATUS_BIST_ACTIVE = 4;

  localparam bit [15:0] ID_UPPER    = 16'h5443;
  localparam bit [7:0]  ID_REVISION = 8'h04;

  // shortest low pulse on rst_core_n that gives the whole core reset
  localparam real CORE_PULSE_NS = 1.0;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real core_period = 7.518;

  logic clk_core   = 0;
  logic hclk       = 0;
  logic wrck       = 0;
  logic rst_core_n = 1;
  logic hresetn    = 1;
  logic wrstn      = 1;
  logic test_mode  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.518;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always #10 hclk = ~hclk;
  always #25 wrck = ~wrck;

  logic        hit_valid [4];
  logic        hit_ready [4];
  logic [39:0] hit_data  [4];

  logic        clu_valid;
  logic        clu_ready;
  logic [63:0] clu_data;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        wsi;
  logic        wso;
  logic        selectwir;
  logic        capturewr;
  logic        shiftwr;
  logic        updatewr;
  logic [7:0]  scan_out;

  cluster_timer dut (
    .hit0_valid    (hit_valid[0]),
    .hit0_ready    (hit_ready[0]),
    .hit0_data     (hit_data[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_ready    (hit_ready[1]),
    .hit1_data     (hit_data[1]),
    .hit2_valid    (hit_valid[2]),
    .hit2_ready    (hit_ready[2]),
    .hit2_data     (hit_data[2]),
    .hit3_valid    (hit_valid[3]),
    .hit3_ready    (hit_ready[3]),
    .hit3_data     (hit_data[3]),
    .clu_valid     (clu_valid),
    .clu_ready     (clu_ready),
    .clu_data      (clu_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .wsi           (wsi),
    .wso           (wso),
    .selectwir     (selectwir),
    .capturewr     (capturewr),
    .shiftwr       (shiftwr),
    .updatewr      (updatewr),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .wrck          (wrck),
    .wrstn         (wrstn)
  );

  // engine count of the three-engine bench build
`ifdef BENCH_ENGINES
  defparam dut.NUM_ENGINES = `BENCH_ENGINES;
`endif

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  bit     verbose;
  int     errors;
  longint cycle;
  bit     [63:0] random_state;

  cluster_model     model;
  calibration_table active_table;
  calibration_table shadow_table;
  calibration_table table_history[$];

  hit_event event_table[int];
  hit_event open_events[$];
  int       next_event_id;
  bit [63:0] pending_records[$];
  int        time_base;
  longint    pixel_busy_until[256];
  int        offset_span;

  // ==========================================================================
  // Bound checks
  // ==========================================================================

  // written by the checks bound into the design, in the build that has them
  int     lane_checks;
  int     engine_checks;
  longint hits_seen;
  longint records_seen;
  longint hit_latency_count;
  longint hit_latency_max;
  longint step_count;
  longint step_max;
  longint growth_count;
  longint growth_excess_max = -1000;
  int     growth_largest_pixels;
  longint growth_largest_cycles;
  longint fit_count;
  longint fit_max;

  // clock gates watched in the idle run, by instance
  bit     gate_watch_on;
  int     gate_open[string];

  // macros 4L + k with a stuck-at bit on their read data
  int        fault_probes;
  bit [15:0] fault_mask;

  // REPEAT_COUNT, LOST_COUNT, DROP_COUNT and ZERO_WEIGHT_COUNT: a preset to
  // force into them, and what the watch on their event inputs expects
  int        counter_watches;
  event      counter_load;
  bit [15:0] counter_preset[4];
  bit [15:0] counter_expected[4];
  longint    counter_events[4];
  longint    counter_clear_events[4];
  int        counter_largest_step[4];

  // counters as the bench predicts them
  longint hits_model[4];
  longint clusters_received;
  longint zero_weight_received;
  longint repeats_expected;
  longint lost_expected;
  bit     repeats_known;
  bit     lenient_records;
  longint unpredicted_records;

  // traffic and output controls
  typedef struct {
    bit [39:0] data;
    int        event_id;
    int        index;
    int        spacing;
  } queued_hit_t;

  queued_hit_t lane_queue[4][$];
  bit          lane_transfer[4];
  longint      lane_last_transfer[4];
  bit          check_ready_high;
  bit          held_by_reset;
  bit          hold_lanes;
  longint      lane_start_cycle[4];
  bit          quiet_output;
  bit          manual_output;
  int          ready_percent;
  longint      last_record_cycle;
  longint      records_in_interval;
  bit          measuring;
  longint      hits_in_interval;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d [%s] %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (high <= low)
      return low;
    return low + int'(random_state[47:16] % (high - low + 1));
  endfunction

  function automatic string record_text(bit [63:0] record);
    return $sformatf("time %0d seed (%0d,%0d) last (%0d,%0d) size %0d charge %0d zero %0b cap %0b flags %h win %0d",
                     record[17:0], record[25:22], record[21:18], record[33:30], record[29:26],
                     record[38:34], record[55:39], record[56], record[57], record[61:58], record[63:62]);
  endfunction

  // ==========================================================================
  // Hit lanes
  // ==========================================================================

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin

      // protocol, once the reset has acted
      if (cycle < 4)
        continue;
      if (rst_core_n === 1'b0 && hit_ready[lane] !== 1'b0)
        fail($sformatf("hit%0d_ready not low in core reset", lane));
      if (held_by_reset && hit_ready[lane] !== 1'b0)
        fail($sformatf("hit%0d_ready high after a core reset, before the next commit", lane));
      if (lane_transfer[lane] && hit_ready[lane] !== 1'b0)
        fail($sformatf("hit%0d_ready high in the cycle after a transfer", lane));
      if (check_ready_high && !lane_transfer[lane] && hit_ready[lane] !== 1'b1)
        fail($sformatf("hit%0d_ready low while the lane is enabled", lane));

      // transfer
      lane_transfer[lane] = (hit_valid[lane] === 1'b1 && hit_ready[lane] === 1'b1);
      if (lane_transfer[lane]) begin
        hit_accepted(lane, lane_queue[lane].pop_front());
        hit_valid[lane] <= 1'b0;
        lane_last_transfer[lane] = cycle;
      end

      // next hit, no sooner than its spacing after the last transfer
      if ((hit_valid[lane] !== 1'b1 || lane_transfer[lane]) && !hold_lanes && cycle >= lane_start_cycle[lane]) begin
        if (lane_queue[lane].size() > 0 && cycle + 1 >= lane_last_transfer[lane] + lane_queue[lane][0].spacing) begin
          hit_valid[lane] <= 1'b1;
          hit_data[lane]  <= lane_queue[lane][0].data;
        end
      end
    end
  end

  function automatic void hit_accepted(int lane, queued_hit_t entry);
    hit_event hit_group;
    hits_model[lane]++;
    hits_seen++;
    if (measuring)
      hits_in_interval++;
    if (entry.event_id < 0)
      return;
    hit_group = event_table[entry.event_id];
    if (verbose)
      $display("hit cycle %0d lane %0d %s index %0d", cycle, lane, hit_group.name, entry.index);
    hit_group.accepted_at[entry.index] = cycle;
    hit_group.accepted_count++;
    if (hit_group.accepted_count == hit_group.data.size() && !hit_group.abandoned)
      predict(hit_group);
  endfunction

  function automatic int lanes_pending();
    int count = 0;
    for (int lane = 0; lane < 4; lane++)
      count += lane_queue[lane].size() + ((hit_valid[lane] === 1'b1) ? 1 : 0);
    return count;
  endfunction

  // ==========================================================================
  // Cluster output
  // ==========================================================================

  bit        output_stalled;
  bit [63:0] stalled_data;

  // While manual_output is set, a test drives clu_ready and no record is
  // scored here. The test-mode case needs this, as the core then runs on wrck.
  always @(posedge clk_core) begin
    bit ready_draw;
    if (rst_core_n === 1'b0) begin
      if (clu_valid !== 1'b0 && cycle >= 4)
        fail("clu_valid not low in core reset");
      output_stalled = 0;
    end else if (held_by_reset && clu_valid !== 1'b0) begin
      fail("clu_valid high after a core reset, before the next commit");
    end else if (manual_output) begin
      output_stalled = 0;
    end else begin
      if (output_stalled && !quiet_output && (clu_valid !== 1'b1 || clu_data !== stalled_data))
        fail("clu_valid or clu_data changed without a transfer");
      if (clu_valid === 1'b1 && clu_ready === 1'b1) begin
        last_record_cycle = cycle;
        if (measuring)
          records_in_interval++;
        score_record(clu_data);
        output_stalled = 0;
      end else if (clu_valid === 1'b1) begin
        output_stalled = 1;
        stalled_data   = clu_data;
      end else begin
        output_stalled = 0;
      end
    end
    ready_draw = random_range(0, 99) < ready_percent;
    if (!manual_output)
      clu_ready <= ready_draw;
  end

  // A reset pulse between two clock edges ends a stalled record too.
  always @(negedge rst_core_n)
    output_stalled = 0;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic calibration_table table_for(hit_event hit_group, int index, longint table_cut);
    if (hit_group.table_after == null)
      return hit_group.table_before;
    if (hit_group.accepted_at[index] < table_cut)
      return hit_group.table_before;
    return hit_group.table_after;
  endfunction

  // Fill the model's bank with the hits of one side (0 old, 1 new).
  function automatic int build_bank(hit_event hit_group, int side[$], int want_side, longint table_cut);
    end_t ends[4][128];
    bit   have[4][128];
    int   repeats;
    int   lane;
    int   channel;

    model.clear_pixels();
    repeats = 0;
    foreach (have[l, c])
      have[l][c] = 0;
    foreach (hit_group.data[i]) begin
      if (side[i] != want_side)
        continue;
      lane    = hit_group.lane[i];
      channel = hit_group.data[i][6:0];
      if (have[lane][channel]) begin
        repeats++;
        continue;
      end
      have[lane][channel] = 1;
      ends[lane][channel] = model.calibrate(table_for(hit_group, i, table_cut), lane, hit_group.data[i]);
    end
    for (int l = 0; l < 4; l++)
      for (int w = 0; w < 64; w++)
        if (have[l][2 * w] && have[l][2 * w + 1])
          model.pixels[pixel_of(l, 2 * w)] = model.pair(ends[l][2 * w], ends[l][2 * w + 1]);
    return repeats;
  endfunction

  function automatic outcome make_outcome(hit_event hit_group, int side[$], longint table_cut, int order[$]);
    outcome result = new();
    int     repeats;
    for (int want = 0; want < 2; want++) begin
      repeats = build_bank(hit_group, side, want, table_cut);
      model.cluster_bank(order);
      foreach (model.records[i]) begin
        result.records.push_back(model.records[i]);
        result.side.push_back(want[0]);
      end
    end
    return result;
  endfunction

  function automatic bit next_permutation(ref int values[$]);
    int i;
    int j;
    int swap_value;
    i = values.size() - 2;
    while (i >= 0 && values[i] >= values[i + 1])
      i--;
    if (i < 0)
      return 0;
    j = values.size() - 1;
    while (values[j] <= values[i])
      j--;
    swap_value = values[i];
    values[i]  = values[j];
    values[j]  = swap_value;
    for (int a = i + 1, b = values.size() - 1; a < b; a++, b--) begin
      swap_value = values[a];
      values[a]  = values[b];
      values[b]  = swap_value;
    end
    return 1;
  endfunction

  function automatic void predict(hit_event hit_group);
    int     side[$];
    int     order[$];
    int     seeds[$];
    outcome result;
    bit     ambiguous;

    foreach (hit_group.data[i])
      side.push_back(0);

    // whole event in one bank
    model.missing_word = 0;
    hit_group.repeats = build_bank(hit_group, side, 0, 64'h7fff_ffff_ffff_ffff);
    model.cluster_bank(order);
    ambiguous = model.ambiguous;
    seeds     = model.first_seeds;
    result    = new();
    result.records = model.records;
    foreach (result.records[i])
      result.side.push_back(0);
    hit_group.outcomes.push_back(result);
    repeats_expected += hit_group.repeats;

    // every order of the competing pass-1 seeds
    if (ambiguous && seeds.size() <= 6) begin
      seeds.sort();
      while (next_permutation(seeds))
        hit_group.outcomes.push_back(make_outcome(hit_group, side, 64'h7fff_ffff_ffff_ffff, seeds));
    end else if (ambiguous) begin
      fail($sformatf("event %s has %0d competing seeds, too many to enumerate", hit_group.name, seeds.size()));
    end

    // a commit may have changed the table inside the event
    if (hit_group.table_after != null)
      hit_group.outcomes.push_back(make_outcome(hit_group, side, -1, order));

    if (model.missing_word)
      fail($sformatf("event %s uses an SRAM word that the bench never wrote (%s)", hit_group.name, model.missing_text));

    hit_group.predicted = 1;
    if (hit_group.outcomes[0].records.size() == 0 && hit_group.table_after == null && !ambiguous)
      hit_group.closed = 1;
    retry_pending();
  endfunction

  // Outcomes of a split by a swap: hits accepted before the swap cycle, and
  // later hits older than the boundary time, go to the old bank. The second
  // end of a pixel follows the first.
  function automatic void partition(hit_event hit_group);
    longint cuts[$];
    int     times[$];
    int     side[$];
    int     raw[$];
    int     first_side[int];
    int     first_channel[int];
    string  seen[string];
    string  key;
    end_t   calibrated;
    int     key_pixel;
    int     order[$];
    outcome result;

    hit_group.partitioned = 1;
    if (hit_group.exact)
      return;
    foreach (hit_group.accepted_at[i])
      cuts.push_back(hit_group.accepted_at[i]);
    cuts.push_back(64'h7fff_ffff_ffff_ffff);
    cuts = cuts.unique();

    foreach (cuts[c]) begin
      times.delete();
      foreach (hit_group.data[i]) begin
        calibrated = model.calibrate(table_for(hit_group, i, cuts[c]), hit_group.lane[i], hit_group.data[i]);
        times.push_back(int'(calibrated.time_value));
      end
      for (int t = -1; t <= times.size(); t++) begin
        raw.delete();
        foreach (hit_group.data[i]) begin
          if (hit_group.accepted_at[i] < cuts[c])
            raw.push_back(0);
          else if (t >= 0 && t < times.size() && signed_time(times[i] - times[t]) < 0)
            raw.push_back(0);
          else if (t == times.size())
            raw.push_back(0);
          else
            raw.push_back(1);
        end
        side.delete();
        first_side.delete();
        first_channel.delete();
        key = "";
        foreach (hit_group.data[i]) begin
          key_pixel = 64 * hit_group.lane[i] + hit_group.data[i][6:1];
          if (first_side.exists(key_pixel) && first_channel[key_pixel] != hit_group.data[i][6:0])
            side.push_back(first_side[key_pixel]);
          else
            side.push_back(raw[i]);
          if (!first_side.exists(key_pixel)) begin
            first_side[key_pixel]    = side[i];
            first_channel[key_pixel] = hit_group.data[i][6:0];
          end
          key = {key, (side[i] != 0) ? "1" : "0"};
        end
        if (hit_group.table_after != null)
          key = {key, $sformatf(":%0d", cuts[c])};
        if (seen.exists(key))
          continue;
        seen[key] = key;
        result = make_outcome(hit_group, side, cuts[c], order);
        result.split = 1;
        hit_group.outcomes.push_back(result);
      end
    end
  endfunction

  function automatic bit multiset_contains(record_t pool[$], record_t wanted[$]);
    int index[$];
    foreach (wanted[i]) begin
      index = pool.find_first_index(x) with (x == wanted[i]);
      if (index.size() == 0)
        return 0;
      pool.delete(index[0]);
    end
    return 1;
  endfunction

  // The records of one bank carry one window number, and the two banks of
  // a split carry different ones.
  function automatic bit windows_fit(hit_event hit_group);
    foreach (hit_group.outcomes[o]) begin
      outcome result;
      bit     taken[$];
      int     window_of[2];
      int     found;
      int     side;
      bit     fits;
      result    = hit_group.outcomes[o];
      window_of = '{-1, -1};
      fits      = 1;
      foreach (result.records[r])
        taken.push_back(0);
      for (int i = 0; i < hit_group.received.size() && fits; i++) begin
        found = -1;
        for (int r = 0; r < result.records.size() && found < 0; r++)
          if (!taken[r] && result.records[r] == hit_group.received[i])
            found = r;
        if (found < 0) begin
          fits = 0;
        end else begin
          taken[found] = 1;
          side = result.side[found];
          if (window_of[side] < 0)
            window_of[side] = hit_group.received_window[i];
          else if (window_of[side] != hit_group.received_window[i])
            fits = 0;
        end
      end
      if (fits && window_of[0] >= 0 && window_of[0] == window_of[1])
        fits = 0;
      if (fits)
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_windows(hit_event hit_group);
    string windows;
    if (windows_fit(hit_group))
      return;
    windows = "";
    foreach (hit_group.received[i])
      windows = {windows, $sformatf(" %0d", hit_group.received_window[i])};
    fail($sformatf("event %s: the window numbers of its records (%s) fit no split into banks",
                   hit_group.name, windows.substr(1, windows.len() - 1)));
    foreach (hit_group.received[i])
      $display("  received %s", record_text({hit_group.received_window[i], hit_group.received[i]}));
  endfunction

  function automatic bit try_assign(bit [63:0] data);
    record_t wanted[$];
    foreach (open_events[e]) begin
      hit_event hit_group = open_events[e];
      if (hit_group.closed || !hit_group.predicted || hit_group.abandoned)
        continue;
      wanted = hit_group.received;
      wanted.push_back(data[61:0]);
      foreach (hit_group.outcomes[o]) begin
        if (multiset_contains(hit_group.outcomes[o].records, wanted)) begin
          hit_group.received.push_back(data[61:0]);
          hit_group.received_window.push_back(data[63:62]);
          hit_group.received_cycle.push_back(cycle);
          foreach (hit_group.outcomes[p])
            if (hit_group.outcomes[p].records.size() == wanted.size() &&
                multiset_contains(hit_group.outcomes[p].records, wanted))
              hit_group.closed = 1;
          if (hit_group.closed)
            check_windows(hit_group);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void score_record(bit [63:0] data);
    int seed;
    if (verbose)
      $display("record cycle %0d: %s", cycle, record_text(data));
    clusters_received++;
    records_seen++;
    if (data[56])
      zero_weight_received++;
    if (^data === 1'bx) begin
      fail($sformatf("cluster record has unknown bits: %h", data));
      return;
    end
    if (data[38:34] == 0 || data[38:34] > 16)
      fail($sformatf("cluster record with size %0d", data[38:34]));
    if (try_assign(data))
      return;
    seed = data[25:18];
    foreach (open_events[e])
      if (!open_events[e].partitioned && open_events[e].predicted && !open_events[e].closed)
        partition(open_events[e]);
    if (try_assign(data))
      return;
    pending_records.push_back(data);
  endfunction

  function automatic void retry_pending();
    bit [63:0] waiting[$];
    waiting = pending_records;
    pending_records.delete();
    foreach (waiting[i])
      if (!try_assign(waiting[i]))
        pending_records.push_back(waiting[i]);
  endfunction

  function automatic void compact_events();
    hit_event keep[$];
    foreach (open_events[e])
      if (!open_events[e].closed && !open_events[e].abandoned)
        keep.push_back(open_events[e]);
    open_events = keep;
  endfunction

  // Say which earlier active set, if any, the records of a failed event fit.
  function automatic void diagnose(hit_event hit_group);
    hit_event other;
    outcome   result;
    int       side[$];
    int       order[$];
    other = new();
    other.lane        = hit_group.lane;
    other.data        = hit_group.data;
    other.accepted_at = hit_group.accepted_at;
    foreach (hit_group.data[i])
      side.push_back(0);
    $display("  hits accepted from cycle %0d to %0d", hit_group.accepted_at.min()[0], hit_group.accepted_at.max()[0]);
    if (verbose)
      foreach (hit_group.data[i])
        $display("  hit lane %0d channel %0d time %0d charge %0d cycle %0d words %h %h", hit_group.lane[i],
                 hit_group.data[i][6:0], hit_group.data[i][24:7], hit_group.data[i][35:25], hit_group.accepted_at[i],
                 hit_group.table_before.word[hit_group.lane[i]][hit_group.data[i][6:0]],
                 (hit_group.table_after == null) ? 32'h0 : hit_group.table_after.word[hit_group.lane[i]][hit_group.data[i][6:0]]);
    if (table_history.size() < 2)
      return;
    foreach (table_history[v]) begin
      other.table_before = table_history[v];
      result = make_outcome(other, side, 64'h7fff_ffff_ffff_ffff, order);
      foreach (result.records[r])
        foreach (pending_records[p])
          if (pending_records[p][61:0] == result.records[r])
            $display("  a record without an event fits calibration set %0d of %0d", v + 1, table_history.size());
    end
  endfunction

  // fields of a record that the model could not place
  function automatic void check_well_formed(bit [63:0] data);
    int size;
    size = data[38:34];
    if (size < 1 || size > 16)
      fail($sformatf("record size %0d: %s", size, record_text(data)));
    if (data[57] != (size == 16))
      fail($sformatf("capped flag does not match the size: %s", record_text(data)));
    if (size == 1 && data[33:26] != data[25:18])
      fail($sformatf("one-pixel record with another last pixel: %s", record_text(data)));
    if (data[55:39] > 8190 * size)
      fail($sformatf("charge above the pixel limit: %s", record_text(data)));
  endfunction

  // Records still missing; each is listed when drops are not allowed.
  function automatic int missing_records(bit allow_drop);
    int missing = 0;
    int smallest;
    compact_events();
    foreach (open_events[e]) begin
      hit_event hit_group = open_events[e];
      if (!hit_group.predicted) begin
        fail($sformatf("event %s was never fully accepted (%0d of %0d hits)",
                       hit_group.name, hit_group.accepted_count, hit_group.data.size()));
        continue;
      end
      smallest = 1000;
      foreach (hit_group.outcomes[o])
        if (hit_group.outcomes[o].records.size() >= hit_group.received.size() &&
            hit_group.outcomes[o].records.size() < smallest)
          smallest = hit_group.outcomes[o].records.size();
      missing += smallest - hit_group.received.size();
      if (hit_group.received.size() > 0)
        check_windows(hit_group);
      if (!allow_drop) begin
        fail($sformatf("event %s: %0d of %0d expected records arrived", hit_group.name,
                       hit_group.received.size(), hit_group.outcomes[0].records.size()));
        diagnose(hit_group);
        foreach (hit_group.outcomes[0].records[r])
          $display("  expected %s", record_text({2'b00, hit_group.outcomes[0].records[r]}));
        foreach (hit_group.received[r])
          $display("  received %s", record_text({2'b00, hit_group.received[r]}));
      end
    end
    foreach (pending_records[i]) begin
      if (lenient_records)
        check_well_formed(pending_records[i]);
      else
        fail($sformatf("record matches no event: %s", record_text(pending_records[i])));
    end
    unpredicted_records += pending_records.size();
    pending_records.delete();
    return missing;
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  function automatic hit_event new_event(string name);
    hit_event hit_group = new();
    hit_group.id           = next_event_id++;
    hit_group.name         = $sformatf("%s#%0d", name, hit_group.id);
    hit_group.table_before = active_table;
    event_table[hit_group.id] = hit_group;
    return hit_group;
  endfunction

  function automatic void add_end(hit_event hit_group, int pixel, int pixel_end, int time_value,
                                  int charge, int flags);
    hit_group.lane.push_back(pixel_lane(pixel));
    hit_group.data.push_back(make_hit(2 * pixel_word(pixel) + pixel_end, time_value & TIME_MASK,
                                      charge, flags));
    hit_group.accepted_at.push_back(-1);
  endfunction

  // both ends with mean time near centre and the given end difference
  function automatic void add_pixel(hit_event hit_group, int pixel, int centre, int diff,
                                    int charge0, int charge1, int flags);
    int t0;
    t0 = centre - (diff >>> 1);
    if (random_range(0, 1) == 0) begin
      add_end(hit_group, pixel, 0, t0, charge0, flags);
      add_end(hit_group, pixel, 1, t0 + diff, charge1, 0);
    end else begin
      add_end(hit_group, pixel, 1, t0 + diff, charge1, 0);
      add_end(hit_group, pixel, 0, t0, charge0, flags);
    end
  endfunction

  // An end difference whose bin stays the same for any pair of offsets
  // within offset_span.
  function automatic int random_diff(int bin_set);
    int bin;
    int margin;
    int inner;
    int outer;
    margin = 2 * offset_span + 2;
    inner  = model.pos_threshold - margin;
    if (inner > margin + 100)
      inner = margin + 100;
    outer  = model.pos_threshold + margin;
    bin = (bin_set == 4) ? random_range(0, 3) : 2;
    case (bin)
      0:       return -random_range(outer, outer + 40);
      1:       return -random_range(margin, inner);
      2:       return random_range(margin, inner);
      default: return random_range(outer, outer + 40);
    endcase
  endfunction

  function automatic void add_track(hit_event hit_group, int pixels[$], int centre, int bin_set);
    foreach (pixels[i])
      add_pixel(hit_group, pixels[i], centre + random_range(-3, 3), random_diff(bin_set),
                random_range(100, 2047), random_range(100, 2047),
                (random_range(0, 7) == 0) ? random_range(1, 15) : 0);
  endfunction

  function automatic void send_event(hit_event hit_group);
    queued_hit_t entry;
    open_events.push_back(hit_group);
    foreach (hit_group.data[i]) begin
      entry.data     = hit_group.data[i];
      entry.event_id = hit_group.id;
      entry.index    = i;
      entry.spacing  = (i < hit_group.spacing.size()) ? hit_group.spacing[i] : 0;
      lane_queue[hit_group.lane[i]].push_back(entry);
    end
  endfunction

  // Time step between events: past the boundary time of the last swap
  // (16 TIME_WINDOW beyond the latest time) and the spread of both events'
  // end times, so that the grace rules never take a new event into the old
  // bank.
  function automatic int event_spacing();
    return 16 * model.time_window + 300;
  endfunction

  function automatic int next_time(int step);
    time_base = (time_base + step) & TIME_MASK;
    return time_base;
  endfunction

  // straight or wandering track from a start pixel in the track direction
  function automatic void track_pixels(int row, int column, int length, int wander, output int pixels[$]);
    int step;
    pixels.delete();
    for (int i = 0; i < length; i++) begin
      if (row < 0 || row > 15 || column < 0 || column > 15)
        break;
      pixels.push_back(16 * row + column);
      column += model.direction;
      step = (random_range(0, 99) < wander) ? random_range(-1, 1) : 0;
      if (row + step >= 0 && row + step <= 15)
        row += step;
    end
  endfunction

  function automatic void abandon_events();
    foreach (open_events[e])
      open_events[e].abandoned = 1;
    open_events.delete();
    pending_records.delete();

    // A hit already offered stays valid until it is taken, so its pixel
    // is kept out of later events.
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_queue[lane].size() > ((hit_valid[lane] === 1'b1) ? 1 : 0))
        void'(lane_queue[lane].pop_back());
      if (lane_queue[lane].size() > 0)
        pixel_busy_until[pixel_of(lane, lane_queue[lane][0].data[6:0])] = cycle + 1000000;
    end
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit [31:0] ahb_last_data;
  bit        ahb_last_error;
  bit        ahb_abort;

  // One process drives the bus; the tasks below queue a transfer and wait
  // for its ticket. This keeps the inlined test code small.
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [2:0]  size;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int           ahb_issued;
  int           ahb_completed;
  bit [31:0]    ahb_result_data[int];
  bit           ahb_result_error[int];

  // One event for every caller: a wait on each caller's own expression
  // costs the simulator a trigger per call site in every evaluation.
  event         ahb_queued;
  event         ahb_answered;

  initial begin
    ahb_request_t request;
    forever begin
      while (ahb_requests.size() == 0)
        @(ahb_queued);
      request = ahb_requests.pop_front();
      @(posedge hclk);
      ahb_hsel   <= 1'b1;
      ahb_haddr  <= request.address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= request.write;
      ahb_hsize  <= request.size;
      do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && !ahb_abort);
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= request.data;
      do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && !ahb_abort);
      ahb_result_data[ahb_completed + 1]  = ahb_hrdata;
      ahb_result_error[ahb_completed + 1] = (ahb_hresp === 1'b1) || ahb_abort;
      ahb_completed++;
      -> ahb_answered;
    end
  end

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                              input bit [2:0] size = 3'd2);
    ahb_request_t request;
    int           ticket;
    request.write   = write;
    request.address = address;
    request.data    = write_data;
    request.size    = size;
    ahb_requests.push_back(request);
    ticket = ++ahb_issued;
    -> ahb_queued;
    while (ahb_completed < ticket)
      @(ahb_answered);
    ahb_last_data  = ahb_result_data[ticket];
    ahb_last_error = ahb_result_error[ticket];
    ahb_result_data.delete(ticket);
    ahb_result_error.delete(ticket);
  endtask

  // ERROR responses have two cycles: check the first one before the end
  bit ahb_error_first;
  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !ahb_error_first && !ahb_abort)
        fail("ERROR response lasted one cycle");
      ahb_error_first <= (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0);
      if (^{ahb_hreadyout, ahb_hresp} === 1'bx)
        fail("AHB response unknown out of fabric reset");
    end
  end

  task automatic ahb_write(input bit [15:0] address, input bit [31:0] value, input bit expect_error = 0);
    ahb_transfer(1, address, value);
    if (ahb_last_error != expect_error)
      fail($sformatf("write %h: response %s, expected %s", address, ahb_last_error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input bit [15:0] address, output bit [31:0] value, input bit expect_error = 0);
    ahb_transfer(0, address, 0);
    value = ahb_last_data;
    if (ahb_last_error != expect_error)
      fail($sformatf("read %h: response %s, expected %s", address, ahb_last_error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_check(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", address, value & mask, expected & mask));
  endtask

  task automatic read_status(output bit [31:0] value);
    ahb_read(REG_STATUS, value);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  int cfg_window_len;
  int cfg_window_limit;
  int cfg_grace;
  int cfg_direction;
  int weight_zero_percent;

  function automatic bit [31:0] calibration_value(int lane, int channel);
    int offset;
    int gain;
    offset = random_range(-offset_span, offset_span);
    gain   = random_range(16'h00e0, 16'h0120);
    return {gain[15:0], offset[15:0]};
  endfunction

  function automatic bit [31:0] delay_value();
    int delay;
    int weight;
    delay  = random_range(0, 15);
    weight = (random_range(0, 99) < weight_zero_percent) ? 0 : random_range(1, 200);
    return {weight[15:0], delay[15:0]};
  endfunction

  task automatic write_calibration(int lane, int channel, bit [31:0] value);
    ahb_write(CAL_BASE + 16'h200 * lane + 4 * channel, value);
    if (!ahb_last_error)
      shadow_table.set(lane, channel, value);
  endtask

  task automatic write_delay(int lane, int address, bit [31:0] value);
    ahb_write(DELAY_BASE + 16'h400 * lane + 4 * address, value);
    if (!ahb_last_error)
      model.set_delay(lane, address, value);
  endtask

  // calibration of both channels and delay words of the given bin_set
  task automatic load_pixels(int pixels[$], int bin_set);
    int lane;
    int word;
    foreach (pixels[i]) begin
      lane = pixel_lane(pixels[i]);
      word = pixel_word(pixels[i]);
      write_calibration(lane, 2 * word, calibration_value(lane, 2 * word));
      write_calibration(lane, 2 * word + 1, calibration_value(lane, 2 * word + 1));
      for (int bin = 0; bin < 4; bin++)
        if (bin_set == 4 || bin == 2)
          write_delay(lane, 4 * word + bin, delay_value());
    end
  endtask

  function automatic void all_pixels(output int pixels[$]);
    pixels.delete();
    for (int p = 0; p < 256; p++)
      pixels.push_back(p);
  endfunction

  task automatic wait_status(int bit_index, bit value, int limit_cycles, string what);
    bit [31:0] status;
    longint    start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("timed out waiting for %s", what));
        return;
      end
    end while (status[bit_index] !== value);
  endtask

  // COMMIT, then wait for the set change and the end of the copy
  task automatic commit_and_wait(int limit_cycles = 20000);
    held_by_reset = 0;
    ahb_write(REG_COMMIT, 1);
    wait_status(STATUS_PENDING, 0, limit_cycles, "the commit to take effect");
    active_table = shadow_table.copy();
    table_history.push_back(active_table);
    wait_status(STATUS_COPY_BUSY, 0, limit_cycles, "the calibration copy to end");
  endtask

  task automatic clear_counters();
    ahb_write(REG_CLEAR, 1);
    for (int lane = 0; lane < 4; lane++)
      hits_model[lane] = 0;
    clusters_received    = 0;
    zero_weight_received = 0;
    repeats_expected     = 0;
    lost_expected        = 0;
    repeats_known        = 1;
  endtask

  task automatic set_registers(int window_len, int window_limit, int grace, int time_window,
                               int seed_threshold, int pos_threshold, int direction);
    ahb_write(REG_WINDOW_LEN, window_len);
    ahb_write(REG_WINDOW_LIMIT, window_limit);
    ahb_write(REG_GRACE, grace);
    ahb_write(REG_TIME_WINDOW, time_window);
    ahb_write(REG_SEED_THRESHOLD, seed_threshold);
    ahb_write(REG_POS_THRESHOLD, pos_threshold);
    cfg_window_len      = window_len;
    cfg_window_limit    = window_limit;
    cfg_grace           = grace;
    cfg_direction       = direction;
    model.time_window    = time_window;
    model.seed_threshold = seed_threshold;
    model.pos_threshold  = pos_threshold;
    model.direction      = direction;
  endtask

  task automatic set_run(bit run);
    ahb_write(REG_CTRL, {30'd0, (cfg_direction < 0) ? 1'b1 : 1'b0, run});
  endtask

  int engine_count;

  function automatic int engines_reported();
    return engine_count;
  endfunction

  // cycles between the first and the last record of at least min_size pixels
  function automatic longint record_cycle_gap(hit_event hit_group, int min_size);
    longint cycles[$];
    foreach (hit_group.received[i])
      if (hit_group.received[i][38:34] >= min_size)
        cycles.push_back(hit_group.received_cycle[i]);
    if (cycles.size() < 2)
      return 0;
    return cycles.max()[0] - cycles.min()[0];
  endfunction

  // registers, SRAM words for the pixels, commit, RUN
  task automatic configure(int window_len, int window_limit, int grace, int time_window,
                           int seed_threshold, int pos_threshold, int direction,
                           int pixels[$], int bin_set);
    bit [31:0] id;
    ahb_read(REG_ID, id);
    engine_count = id[7:0];
    set_registers(window_len, window_limit, grace, time_window, seed_threshold, pos_threshold, direction);
    set_run(0);
    load_pixels(pixels, bin_set);
    commit_and_wait();
    wait_status(STATUS_CAL_VALID, 1, 2000, "CAL_VALID");
    clear_counters();
    set_run(1);
  endtask

  // ==========================================================================
  // Resets and completion
  // ==========================================================================

  task automatic reset_all();
    #1;
    rst_core_n = 0;
    hresetn    = 0;
    wrstn      = 0;
    repeat (5) @(posedge hclk);
    rst_core_n = 1;
    hresetn    = 1;
    wrstn      = 1;
    repeat (5) @(posedge hclk);
  endtask

  function automatic void fresh_tables();
    active_table = new();
    shadow_table = new();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // wait for the lanes to empty and the records to stop
  task automatic drain(int quiet_cycles, int limit_cycles);
    longint start;
    start = cycle;
    while (lanes_pending() > 0 && cycle - start < limit_cycles)
      wait_cycles(16);
    last_record_cycle = cycle;
    while (cycle - last_record_cycle < quiet_cycles && cycle - start < limit_cycles) begin
      compact_events();
      if (open_events.size() == 0 && pending_records.size() == 0 && cycle - last_record_cycle > 64)
        break;
      wait_cycles(16);
    end
    wait_cycles(64);
  endtask

  task automatic read_counter(bit [15:0] address, output longint value);
    bit [31:0] data;
    ahb_read(address, data);
    value = data;
  endtask

  // counters against the bench's own counts
  task automatic check_counters(bit allow_drop, int missing, bit check_windows = 1);
    longint value;
    longint windows;
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_HIT_COUNT + 4 * lane, value);
      if (value != hits_model[lane])
        fail($sformatf("HIT_COUNT%0d %0d, expected %0d", lane, value, hits_model[lane]));
    end
    read_counter(REG_CLUSTER_COUNT, value);
    if (value != clusters_received)
      fail($sformatf("CLUSTER_COUNT %0d, records received %0d", value, clusters_received));
    read_counter(REG_ZERO_COUNT, value);
    if (value != zero_weight_received)
      fail($sformatf("ZERO_WEIGHT_COUNT %0d, records with zero_wt %0d", value, zero_weight_received));
    read_counter(REG_REPEAT_COUNT, value);
    if (repeats_known && value != repeats_expected)
      fail($sformatf("REPEAT_COUNT %0d, expected %0d", value, repeats_expected));
    read_counter(REG_LOST_COUNT, value);
    if (value != lost_expected)
      fail($sformatf("LOST_COUNT %0d, expected %0d", value, lost_expected));
    read_counter(REG_WINDOW_COUNT, windows);
    read_counter(REG_DROP_COUNT, value);
    if (!allow_drop && value != 0)
      fail($sformatf("DROP_COUNT %0d with no seed expected to drop", value));
    if (value < missing)
      fail($sformatf("DROP_COUNT %0d below the %0d records that never came", value, missing));
    $display("counters: hits %0d %0d %0d %0d, clusters %0d, zero %0d, repeats %0d, drops %0d, missing %0d, windows %0d",
             hits_model[0], hits_model[1], hits_model[2], hits_model[3], clusters_received,
             zero_weight_received, repeats_expected, value, missing, windows);
  endtask

  task automatic finish_traffic(bit allow_drop, int quiet_cycles = 3000, int limit_cycles = 200000);
    int missing;
    drain(quiet_cycles, limit_cycles);
    missing = missing_records(allow_drop);
    check_counters(allow_drop, missing);
  endtask

  // ==========================================================================
  // Latency figures
  // ==========================================================================

  function automatic void report_latency();
    if (lane_checks == 0 && engine_checks == 0)
      return;
    if (lane_checks != 4)
      fail($sformatf("%0d lane latency checks bound, expected 4", lane_checks));
    if (engine_checks != engine_count && engine_count != 0)
      fail($sformatf("%0d engine latency checks bound, ID reports %0d engines", engine_checks, engine_count));
    if (hits_seen > 0 && hit_latency_count == 0)
      fail($sformatf("%0d hits accepted, but the lane checks saw no bank write", hits_seen));
    if (records_seen > 0 && growth_count == 0)
      fail($sformatf("%0d records received, but the engine checks saw no cluster grown", records_seen));
    if (hit_latency_count > 0)
      $display("latency: hit-to-bank max %0d cycles over %0d hits (bound 9)", hit_latency_max, hit_latency_count);
    if (growth_count > 0)
      $display("latency: growth step max %0d cycles over %0d steps (bound 5), growth at most %0d cycles over 5N in %0d clusters, largest %0d pixels in %0d cycles",
               step_max, step_count, growth_excess_max, growth_count, growth_largest_pixels, growth_largest_cycles);
    if (fit_count > 0)
      $display("latency: fit max %0d cycles over %0d records (bound 24)", fit_max, fit_count);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "tb/cluster_timer_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    model = new();
    fresh_tables();
    for (int lane = 0; lane < 4; lane++)
      hit_valid[lane] = 0;
    ahb_hsel   = 0;
    ahb_haddr  = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 0;
    wsi        = 0;
    selectwir  = 0;
    capturewr  = 0;
    shiftwr    = 0;
    updatewr   = 0;
    clu_ready  = 1;
    ready_percent       = 100;
    weight_zero_percent = 0;
    offset_span         = 3;
    time_base           = 1000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20) ^ 64'(seed);

    reset_all();
    case (test_name)
      "workload":    test_workload();
      "idle":        test_idle();
      "resets":      test_resets();
      "races":       test_races();
      "swap":        test_swap();
      "calibration": test_calibration();
      "mbist":       test_mbist();
      "wrap":        test_wrap();
      "edges":       test_edges();
      "ahb":         test_ahb();
      "counters":    test_counters();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    report_latency();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  end

  // watchdog
  initial begin
    #3ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

// ============================================================================
// Checks bound into the design
// ============================================================================

// These reach inside the design, so only the build of tb/bench.mk with
// BOUND_CHECKS defined takes them. The bench of the sign-off command, which
// also runs on netlists, sees the ports alone.
`ifdef BOUND_CHECKS

// Hit transfer to bank write in one lane. Every accepted hit either writes
// its bank word or is dropped as a repeated end, both in L5, in order. The
// check rests while either core reset is low: after a pulse between two
// clock edges the lane clock gate stays shut until the synchronous reset
// opens it, so a write that was in L5 at the pulse reaches the macro then.
module lane_latency_check #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       sync_rst_n,
  input logic       datapath_clear,
  input logic       hit_valid,
  input logic       hit_ready,
  input logic       repeat_end,
  input logic [1:0] bank_write
);

  localparam int WRITE_STAGE = 5;
  localparam int BOUND       = 9;

  longint cycle;
  longint accepted[$];
  longint latency;

  initial
    cluster_timer_tb.lane_checks++;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || sync_rst_n !== 1'b1) begin
      accepted.delete();
    end else begin

      // write or drop of the oldest hit in flight
      if (bank_write != 2'b00 || repeat_end === 1'b1) begin
        if (accepted.size() == 0) begin
          $error("lane %0d: bank write or repeated end with no hit in flight", LANE);
        end else begin
          latency = cycle - accepted.pop_front();
          if (bank_write != 2'b00) begin
            cluster_timer_tb.hit_latency_count++;
            if (latency > cluster_timer_tb.hit_latency_max)
              cluster_timer_tb.hit_latency_max = latency;
            if (latency > BOUND)
              $error("lane %0d: hit written to its bank %0d cycles after the transfer, over the bound of %0d",
                     LANE, latency, BOUND);
          end
          if (latency != WRITE_STAGE)
            $error("lane %0d: hit written or dropped %0d cycles after the transfer, not in stage L%0d",
                   LANE, latency, WRITE_STAGE);
        end
      end

      // a clear empties the pipeline, the transfer of its cycle included
      if (datapath_clear === 1'b1)
        accepted.delete();
      else if (hit_valid === 1'b1 && hit_ready === 1'b1)
        accepted.push_back(cycle);
    end
  end

endmodule

// Growth steps, growth and fit of one engine, seen at its ports. Cycles in
// which the crossbar refuses a request, in which the fit waits for the
// divider to finish the cluster before, and in which the finished record
// waits for the output are contention and are not counted.
module engine_latency_check #(
  parameter int ENGINE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       datapath_clear,
  input logic       seed_valid,
  input logic       seed_ready,
  input logic       busy,
  input logic       req,
  input logic       grant,
  input logic       dly_read,
  input logic       rec_valid,
  input logic       rec_ready,
  input logic [4:0] rec_size
);

  localparam int STEP_BOUND = 5;
  localparam int FIT_BOUND  = 24;

  typedef struct {
    longint taken;
    longint last_step;
    int     steps;
    int     stalls;
  } grown_t;

  longint cycle;
  bit     growing;
  bit     after_step;
  grown_t current;
  longint step_start;
  grown_t grown[$];
  grown_t done;
  bit     valid_last;
  bit     ready_last;
  longint record_last;
  longint taken_last;
  longint growth;
  longint fit_start;
  longint fit;

  initial
    cluster_timer_tb.engine_checks++;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || datapath_clear === 1'b1) begin
      growing     = 0;
      after_step  = 0;
      grown.delete();
      valid_last  = 0;
      ready_last  = 0;
      record_last = -1000;
      taken_last  = -1000;
    end else begin

      // a new record on the port
      if (rec_valid === 1'b1 && (!valid_last || ready_last)) begin
        if (grown.size() == 0) begin
          $error("engine %0d: record with no cluster grown", ENGINE);
        end else begin
          done = grown.pop_front();
          if (rec_size != 5'(done.steps))
            $error("engine %0d: %0d-pixel cluster grown in %0d steps", ENGINE, rec_size, done.steps);
          fit_start = (record_last > done.last_step) ? record_last : done.last_step + 1;
          fit       = cycle - fit_start + 1;
          if (taken_last < fit_start + FIT_BOUND - 2) begin
            cluster_timer_tb.fit_count++;
            if (fit > cluster_timer_tb.fit_max)
              cluster_timer_tb.fit_max = fit;
            if (fit > FIT_BOUND)
              $error("engine %0d: fit of %0d cycles after the last growth step, over the bound of %0d",
                     ENGINE, fit, FIT_BOUND);
          end
        end
        record_last = cycle;
      end
      if (rec_valid === 1'b1 && rec_ready === 1'b1)
        taken_last = cycle;
      valid_last = rec_valid === 1'b1;
      ready_last = rec_ready === 1'b1;

      // growth steps, G1 granted to the delay read of G5
      if (growing) begin
        if (after_step && dly_read !== 1'b1) begin
          after_step = 0;
          if (busy !== 1'b1) begin
            growing = 0;
            growth  = current.last_step - current.taken - current.stalls;
            cluster_timer_tb.growth_count++;
            if (growth - STEP_BOUND * current.steps > cluster_timer_tb.growth_excess_max)
              cluster_timer_tb.growth_excess_max = growth - STEP_BOUND * current.steps;
            if (current.steps >= cluster_timer_tb.growth_largest_pixels) begin
              cluster_timer_tb.growth_largest_pixels = current.steps;
              cluster_timer_tb.growth_largest_cycles = growth;
            end
            if (growth > STEP_BOUND * current.steps)
              $error("engine %0d: %0d-pixel cluster grown in %0d cycles, over the bound of %0d",
                     ENGINE, current.steps, growth, STEP_BOUND * current.steps);
            grown.push_back(current);
          end
        end
        if (req === 1'b1 && grant !== 1'b1)
          current.stalls++;
        if (req === 1'b1 && grant === 1'b1)
          step_start = cycle;
        if (dly_read === 1'b1) begin
          current.steps++;
          current.last_step = cycle;
          after_step = 1;
          cluster_timer_tb.step_count++;
          if (cycle - step_start + 1 > cluster_timer_tb.step_max)
            cluster_timer_tb.step_max = cycle - step_start + 1;
          if (cycle - step_start + 1 > STEP_BOUND)
            $error("engine %0d: growth step of %0d cycles, over the bound of %0d",
                   ENGINE, cycle - step_start + 1, STEP_BOUND);
        end
      end

      // seed intake
      if (seed_valid === 1'b1 && seed_ready === 1'b1) begin
        if (growing)
          $error("engine %0d: seed taken while a cluster grows", ENGINE);
        growing        = 1;
        after_step     = 0;
        current.taken  = cycle;
        current.steps  = 0;
        current.stalls = 0;
        step_start     = cycle;
      end
    end
  end

endmodule

// Enable of one clock gate cell, counted in the idle run
module gate_watch (
  input wire enable
);

  string path;
  int    open_cycles;

  initial begin
    path = $sformatf("%m");
    cluster_timer_tb.gate_open[path] = 0;
  end

  always @(posedge cluster_timer_tb.clk_core)
    if (cluster_timer_tb.gate_watch_on && enable !== 1'b0) begin
      open_cycles++;
      cluster_timer_tb.gate_open[path] = open_cycles;
    end

endmodule

// Stuck-at bit on the read data of one macro, while its bit of fault_mask
// is set. Even macros stick at 0, odd ones at 1.
module macro_fault_64x64;

  import cluster_bench_pkg::*;

  int number;
  bit stuck;

  initial begin
    number = macro_number($sformatf("%m"));
    stuck  = number[0];
    if (number >= 0)
      cluster_timer_tb.fault_probes++;
  end

  always @(cluster_timer_tb.fault_mask)
    if (number >= 0 && cluster_timer_tb.fault_mask[number])
      force RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[37] = stuck;
    else
      release RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[37];

endmodule

module macro_fault_256x32;

  import cluster_bench_pkg::*;

  int number;
  bit stuck;

  initial begin
    number = macro_number($sformatf("%m"));
    stuck  = number[0];
    if (number >= 0)
      cluster_timer_tb.fault_probes++;
  end

  always @(cluster_timer_tb.fault_mask)
    if (number >= 0 && cluster_timer_tb.fault_mask[number])
      force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[21] = stuck;
    else
      release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[21];

endmodule

// Event counters of control_registers. A preset is forced into the four
// 16-bit counters between clock edges, and the value that the counting rule
// gives from the counters' own event inputs is kept beside them.
module counter_watch #(
  parameter int ENGINES = 1
) (
  input logic               clk,
  input logic               rst_n,
  input logic               clear,
  input logic [3:0]         repeat_end,
  input logic [3:0]         lost_pair,
  input logic               seed_dropped,
  input logic [ENGINES-1:0] zero_weight
);

  import cluster_bench_pkg::*;

  int step[4];

  initial
    cluster_timer_tb.counter_watches++;

  always @(cluster_timer_tb.counter_load) begin
    force control_registers.repeat_count      = cluster_timer_tb.counter_preset[0];
    force control_registers.lost_count        = cluster_timer_tb.counter_preset[1];
    force control_registers.drop_count        = cluster_timer_tb.counter_preset[2];
    force control_registers.zero_weight_count = cluster_timer_tb.counter_preset[3];
    cluster_timer_tb.counter_expected = cluster_timer_tb.counter_preset;
    #1;
    release control_registers.repeat_count;
    release control_registers.lost_count;
    release control_registers.drop_count;
    release control_registers.zero_weight_count;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        cluster_timer_tb.counter_expected[i] = '0;
    end else begin
      step[0] = $countones(repeat_end);
      step[1] = $countones(lost_pair);
      step[2] = int'(seed_dropped);
      step[3] = $countones(zero_weight);
      for (int i = 0; i < 4; i++) begin
        cluster_timer_tb.counter_events[i] += step[i];
        if (step[i] > cluster_timer_tb.counter_largest_step[i])
          cluster_timer_tb.counter_largest_step[i] = step[i];
        if (clear) begin
          cluster_timer_tb.counter_clear_events[i] += step[i];
          cluster_timer_tb.counter_expected[i] = '0;
        end else begin
          cluster_timer_tb.counter_expected[i] = counter_after(cluster_timer_tb.counter_expected[i], step[i]);
        end
      end
    end
  end

endmodule

bind control_registers counter_watch #(
  .ENGINES (NUM_ENGINES)
) u_counter_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .clear        (clear),
  .repeat_end   (repeat_end),
  .lost_pair    (lost_pair),
  .seed_dropped (seed_dropped),
  .zero_weight  (zero_weight)
);

bind hit_lane lane_latency_check #(
  .LANE (LANE)
) u_latency_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .sync_rst_n     (sync_rst_n),
  .datapath_clear (datapath_clear),
  .hit_valid      (hit_valid),
  .hit_ready      (hit_ready),
  .repeat_end     (repeat_end),
  .bank_write     ({g_bank[1].wen, g_bank[0].wen})
);

bind cluster_engine engine_latency_check #(
  .ENGINE (INDEX)
) u_latency_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .datapath_clear (datapath_clear),
  .seed_valid     (seed_valid),
  .seed_ready     (seed_ready),
  .busy           (busy),
  .req            (req),
  .grant          (grant),
  .dly_read       (dly_read),
  .rec_valid      (rec_valid),
  .rec_ready      (rec_ready),
  .rec_size       (rec_data[38:34])
);

bind sg13g2_slgcp_1 gate_watch u_gate_watch (
  .enable (GATE)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_fault_64x64 u_fault ();

bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_fault_256x32 u_fault ();

`endif
