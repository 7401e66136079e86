// ---------------------------------------------------------------------------
// counter_top_tb.sv : event counters loaded by scan, netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module counter_top_tb;

  import counter_top_map_pkg::*;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] REG_CTRL           = 16'h004;
  localparam logic [15:0] REG_STATUS         = 16'h008;
  localparam logic [15:0] REG_COMMIT         = 16'h00C;
  localparam logic [15:0] REG_WINDOW_LEN     = 16'h010;
  localparam logic [15:0] REG_WINDOW_LIMIT   = 16'h014;
  localparam logic [15:0] REG_GRACE          = 16'h018;
  localparam logic [15:0] REG_TIME_WINDOW    = 16'h01C;
  localparam logic [15:0] REG_SEED_THRESHOLD = 16'h020;
  localparam logic [15:0] REG_POS_THRESHOLD  = 16'h024;
  localparam logic [15:0] REG_CLEAR          = 16'h03C;
  localparam logic [15:0] REG_HIT_COUNT      = 16'h040;
  localparam logic [15:0] REG_CLUSTER_COUNT  = 16'h05C;
  localparam logic [15:0] REG_WINDOW_COUNT   = 16'h064;
  localparam logic [15:0] CAL_BASE           = 16'h1000;
  localparam logic [15:0] DELAY_BASE         = 16'h2000;

  localparam int REPEAT = 0;
  localparam int LOST   = 1;
  localparam int DROP   = 2;
  localparam int ZERO   = 3;

  localparam logic [15:0] COUNT_REGISTER [4] = '{16'h050, 16'h054, 16'h058, 16'h060};
  localparam string       COUNT_NAME     [4] = '{"REPEAT_COUNT", "LOST_COUNT", "DROP_COUNT", "ZERO_WEIGHT_COUNT"};
  localparam string       CASE_SUFFIX    [4] = '{"repeat", "lost", "drop", "zero_weight"};

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------

  localparam int WINDOW_LEN   = 300;
  localparam int WINDOW_LIMIT = 600;
  localparam int GRACE        = 8;
  localparam int TIME_WINDOW  = 16;

  // Drop seeds take columns 0 and 2, zero-weight pixels column 14. Every
  // other column is odd and never holds a complete pixel, so each seed is a
  // one-pixel cluster.
  localparam int DROP_POOL     = 16;
  localparam int ZERO_POOL     = 8;
  localparam int SETUP_SEEDS   = 16;
  localparam int REPEAT_COLUMN = 9;

  localparam logic [31:0] DELAY_WORD = {16'h0010, 16'h0000};
  localparam logic [31:0] ZERO_WORD  = {16'h0000, 16'h0005};
  localparam logic [31:0] CAL_WORD   = {16'h0100, 16'h0000};

  localparam int AHB_LIMIT  = 400;
  localparam int SWAP_LIMIT = 20000;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  localparam real CORE_HALF   = 3.759;
  localparam real FABRIC_HALF = 10.0;
  localparam real TEST_HALF   = 25.0;

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic wrck       = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic wrstn      = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

  // The functional clocks stop low for a scan load and start again together,
  // so every load is followed by the same sequence of edges. wrck runs only
  // while the chains shift.
  bit clocks_on = 1'b1;

  initial begin
    forever begin
      wait (clocks_on);
      #(CORE_HALF) clk_core = 1'b1;
      #(CORE_HALF) clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      #(FABRIC_HALF) hclk = 1'b1;
      #(FABRIC_HALF) hclk = 1'b0;
    end
  end

  longint cycle;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Netlist
  // -------------------------------------------------------------------------

  logic        hit_valid [4];
  wire         hit_ready [4];
  logic [39:0] hit_data  [4];
  logic        clu_ready = 1'b1;
  wire         clu_valid;
  wire  [63:0] clu_data;

  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         wso;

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
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .wsi           (1'b0),
    .wso           (wso),
    .selectwir     (1'b0),
    .capturewr     (1'b0),
    .shiftwr       (1'b0),
    .updatewr      (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .wrck          (wrck),
    .wrstn         (wrstn)
  );

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------

  int errors;

  function automatic void error(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string word_text(logic [31:0] value, bit failed);
    return failed ? "error" : $sformatf("%08h", value);
  endfunction

  function automatic void report(string name, logic [31:0] value, bit failed, string expected, string text);
    $display("READ %s %s %s %s", name, word_text(value, failed), expected, text);
  endfunction

  // +rule=saturate stops the 16-bit event counters at all ones, and
  // +rule=wrap counts modulo 2^16.
  string rule;
  bit    wrap_rule;

  initial begin
    if (!$value$plusargs("rule=%s", rule) || (rule != "saturate" && rule != "wrap")) begin
      error("+rule=saturate or +rule=wrap is required");
      $finish;
    end
    wrap_rule = rule == "wrap";
  end

  function automatic logic [15:0] counted(logic [15:0] count, int events);
    if (wrap_rule)
      return 16'(int'(count) + events);
    return (int'(count) + events > 16'hFFFF) ? 16'hFFFF : 16'(int'(count) + events);
  endfunction

  // -------------------------------------------------------------------------
  // AHB-Lite master
  // -------------------------------------------------------------------------

  // Single slave, so HREADY is the slave's own HREADYOUT. The bench drives
  // and samples at the falling edge of hclk. With at_once set, the address
  // phase is driven at the call, so that the next rising edge samples it.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit failed, input bit at_once = 1'b0);
    int waited;
    if (!at_once) begin
      @(negedge hclk);
      waited = 0;
      while (ahb_hreadyout !== 1'b1 && waited < AHB_LIMIT) begin
        @(negedge hclk);
        waited++;
      end
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    read_data = ahb_hrdata;
    failed    = ahb_hresp !== 1'b0;
    if (ahb_hreadyout !== 1'b1)
      error($sformatf("no AHB response to %s 0x%04h within %0d hclk cycles", write ? "write" : "read",
                      address, AHB_LIMIT));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          failed;
    ahb_transfer(1'b1, address, value, unused, failed);
    if (failed)
      error($sformatf("AHB write 0x%04h answered with ERROR", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] value);
    bit failed;
    ahb_transfer(1'b0, address, '0, value, failed);
    if (failed)
      error($sformatf("AHB read 0x%04h answered with ERROR", address));
  endtask

  task automatic read_count(input int counter, output logic [31:0] value);
    ahb_read(COUNT_REGISTER[counter], value);
  endtask

  task automatic check_count(string name, int counter, logic [15:0] expected, string text);
    logic [31:0] value;
    read_count(counter, value);
    report(name, value, 1'b0, $sformatf("%08h", {16'h0000, expected}), $sformatf("%s %s", COUNT_NAME[counter], text));
  endtask

  // -------------------------------------------------------------------------
  // Windows
  // -------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Returns shortly after a bank swap, at a falling edge of clk_core.
  task automatic wait_swap();
    logic [31:0] first;
    logic [31:0] now;
    longint      start;
    start = cycle;
    ahb_read(REG_WINDOW_COUNT, first);
    do begin
      ahb_read(REG_WINDOW_COUNT, now);
    end while (now === first && cycle - start < SWAP_LIMIT);
    if (now === first)
      error($sformatf("no bank swap within %0d cycles", SWAP_LIMIT));
    @(negedge clk_core);
  endtask

  // -------------------------------------------------------------------------
  // Hits
  // -------------------------------------------------------------------------

  int time_base = 1000;

  function automatic int pixel_lane(int pixel);
    return (pixel / 16) % 4;
  endfunction

  function automatic int pixel_word(int pixel);
    return 16 * (pixel / 64) + pixel % 16;
  endfunction

  function automatic logic [39:0] end_hit(int pixel, int pixel_end, int stamp);
    logic [6:0] channel;
    channel = 7'(2 * pixel_word(pixel) + pixel_end);
    return {4'h0, 11'd600, 18'(stamp), channel};
  endfunction

  function automatic int next_time();
    time_base = (time_base + 300) % (1 << 18);
    return time_base;
  endfunction

  // Offers one hit on each lane of the mask at the same falling edge of
  // clk_core and waits for every transfer. hitL_ready is a register, so its
  // value at the falling edge is the one that the next rising edge sees.
  task automatic offer(input bit [3:0] lanes, input logic [39:0] data [4], output longint taken [4]);
    bit [3:0] waiting;
    bit [3:0] going;
    int       waited;
    foreach (taken[lane])
      taken[lane] = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        hit_data[lane]  = data[lane];
        hit_valid[lane] = 1'b1;
      end
    end
    waiting = lanes;
    waited  = 0;
    while (waiting != '0 && waited < 200) begin
      going = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (waiting[lane] && hit_ready[lane] === 1'b1) begin
          going[lane] = 1'b1;
          taken[lane] = cycle;
        end
      end
      @(negedge clk_core);
      for (int lane = 0; lane < 4; lane++) begin
        if (going[lane]) begin
          hit_valid[lane] = 1'b0;
          waiting[lane]   = 1'b0;
        end
      end
      waited++;
    end
    if (waiting != '0) begin
      error($sformatf("lanes %b did not take a hit within 200 cycles", waiting));
      for (int lane = 0; lane < 4; lane++)
        hit_valid[lane] = 1'b0;
    end
  endtask

  // one end on each lane of the mask, taken in one cycle
  task automatic ends_together(input int pixels [4], input int pixel_end, input bit [3:0] lanes);
    logic [39:0] data [4];
    longint      taken [4];
    longint      first;
    for (int lane = 0; lane < 4; lane++)
      data[lane] = end_hit(pixels[lane], pixel_end, next_time());
    offer(lanes, data, taken);
    first = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      if (first < 0)
        first = taken[lane];
      else if (taken[lane] != first)
        error($sformatf("ends on lanes %b were taken in different cycles", lanes));
    end
  endtask

  // Both ends of every pixel, lanes in parallel, end 0 first.
  task automatic send_pixels(input int pixels [$]);
    logic [39:0] queue [4][$];
    int          stamp;
    foreach (pixels[i]) begin
      stamp = next_time();
      queue[pixel_lane(pixels[i])].push_back(end_hit(pixels[i], 0, stamp));
      queue[pixel_lane(pixels[i])].push_back(end_hit(pixels[i], 1, stamp + 10));
    end
    while (queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() > 0) begin
      logic [39:0] data [4];
      longint      taken [4];
      bit [3:0]    lanes;
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (queue[lane].size() > 0) begin
          lanes[lane] = 1'b1;
          data[lane]  = queue[lane].pop_front();
        end
      end
      offer(lanes, data, taken);
    end
  endtask

  // -------------------------------------------------------------------------
  // Cluster records
  // -------------------------------------------------------------------------

  int records;
  int zero_records;

  always @(negedge clk_core) begin
    if (clu_valid === 1'b1 && clu_ready === 1'b1) begin
      records++;
      if (clu_data[56] === 1'b1)
        zero_records++;
      else if (clu_data[56] !== 1'b0)
        error("cluster record with an unknown zero_wt bit");
    end
  end

  // until no record has come for 100 cycles
  task automatic wait_quiet();
    int     seen;
    longint last;
    longint start;
    seen  = records;
    start = cycle;
    last  = cycle;
    while (cycle - last < 100 && cycle - start < 4000) begin
      @(negedge clk_core);
      if (records != seen) begin
        seen = records;
        last = cycle;
      end
    end
  endtask

  task automatic wait_records(int count, int limit);
    longint start;
    start = cycle;
    while (records < count && cycle - start < limit)
      @(negedge clk_core);
    if (records < count)
      error($sformatf("%0d of %0d cluster records within %0d cycles", records, count, limit));
    wait_cycles(32);
  endtask

  // -------------------------------------------------------------------------
  // Pixels
  // -------------------------------------------------------------------------

  int drop_pixels [$];
  int zero_pixels [$];
  int lost_used [4];

  function automatic int repeat_pixel(int lane);
    return 16 * lane + REPEAT_COLUMN;
  endfunction

  // Odd columns other than the repeat column, rows of the lane
  function automatic int lost_pixel(int lane);
    int index;
    int column;
    index  = lost_used[lane]++;
    column = 2 * (index % 7) + 1;
    if (column >= REPEAT_COLUMN)
      column += 2;
    return 16 * (lane + 4 * ((index / 7) % 4)) + column;
  endfunction

  initial begin
    for (int row = 0; row < DROP_POOL / 2; row++) begin
      drop_pixels.push_back(16 * row);
      drop_pixels.push_back(16 * row + 2);
    end
    for (int row = 0; row < ZERO_POOL; row++)
      zero_pixels.push_back(16 * row + 14);
  end

  task automatic write_delay(int pixel, logic [31:0] value);
    for (int bin = 0; bin < 4; bin++)
      ahb_write(DELAY_BASE + 16'(16'h400 * pixel_lane(pixel) + 4 * (4 * pixel_word(pixel) + bin)), value);
  endtask

  // -------------------------------------------------------------------------
  // Events
  // -------------------------------------------------------------------------

  // The first end of each pixel after a swap is written, and every later
  // copy of it in that window is a repeated end.
  task automatic repeat_events(int lanes_together);
    int       pixels [4];
    bit [3:0] lanes;
    lanes = 4'((1 << lanes_together) - 1);
    for (int lane = 0; lane < 4; lane++)
      pixels[lane] = repeat_pixel(lane);
    wait_swap();
    wait_cycles(16);
    ends_together(pixels, 0, lanes);
    wait_cycles(4);
    ends_together(pixels, 0, lanes);
    wait_cycles(16);
  endtask

  // First end in one window, second end after the grace period of the next
  // one: the old bank holds only the other end and the new bank neither.
  task automatic lost_events(int lanes_together);
    int       pixels [4];
    bit [3:0] lanes;
    lanes = 4'((1 << lanes_together) - 1);
    for (int lane = 0; lane < 4; lane++)
      pixels[lane] = lanes[lane] ? lost_pixel(lane) : 0;
    wait_swap();
    wait_cycles(16);
    ends_together(pixels, 1, lanes);
    wait_swap();
    wait_cycles(32);
    ends_together(pixels, 0, lanes);
    wait_cycles(16);
  endtask

  // Seeds left at WINDOW_LIMIT while a held output keeps the engines from
  // taking more. Every seed is a one-pixel cluster or a dropped seed.
  int seeds_taken;

  task automatic drop_events(input int seeds, output int dropped);
    int pixels [$];
    if (seeds > DROP_POOL) begin
      error($sformatf("%0d seeds asked for, the pool has %0d", seeds, DROP_POOL));
      seeds = DROP_POOL;
    end
    for (int i = 0; i < seeds; i++)
      pixels.push_back(drop_pixels[i]);
    clu_ready = 1'b0;
    wait_swap();
    wait_cycles(16);
    send_pixels(pixels);
    records      = 0;
    zero_records = 0;
    wait_swap();
    wait_swap();
    clu_ready = 1'b1;
    wait_quiet();
    dropped = seeds - records;
    if (zero_records != 0)
      error($sformatf("%0d of the dropped-seed records have a zero weight sum", zero_records));
  endtask

  task automatic zero_events(int count);
    int pixels [$];
    for (int i = 0; i < count; i++)
      pixels.push_back(zero_pixels[i]);
    wait_swap();
    wait_cycles(16);
    send_pixels(pixels);
    records      = 0;
    zero_records = 0;
    wait_swap();
    wait_records(count, 4000);
    if (zero_records != count)
      error($sformatf("%0d zero-weight records of %0d clusters", zero_records, count));
  endtask

  // Events of one counter, counted into the bench's own value of it.
  logic [15:0] expected_count [4];

  task automatic events(int counter, int count);
    int dropped;
    case (counter)
      REPEAT: repeat_events(count);
      LOST:   lost_events(count);
      DROP: begin
        drop_events(seeds_taken + count, dropped);
        if (dropped != count)
          error($sformatf("%0d seeds dropped where %0d were planned", dropped, count));
        count = dropped;
      end
      default: zero_events(count);
    endcase
    expected_count[counter] = counted(expected_count[counter], count);
  endtask

  task automatic step(string name, int counter, int count, string how = "");
    string text;
    text = $sformatf("0x%s + %0d%s", $sformatf("%04h", expected_count[counter]).toupper(), count, how);
    events(counter, count);
    check_count(name, counter, expected_count[counter], text);
  endtask

  // -------------------------------------------------------------------------
  // Scan load
  // -------------------------------------------------------------------------

  logic shifted_out [CHAINS][LONGEST];
  logic snapshot    [CHAINS][LONGEST];
  int   unknown_bits;
  int   later_unknown_bits;

  // One pass of LONGEST shifts. A bit leaves a chain of N flops at scan_out
  // LONGEST - N cycles before the flop that must take it is loaded, so each
  // chain gets back what it gave, delayed by that many cycles, except at the
  // counter bits. The first pass records what it shifts out, and with
  // from_snapshot set the chains get that state back instead.
  task automatic scan_pass(input logic [15:0] values [4], input bit from_snapshot);
    logic load_bit [CHAINS][LONGEST];
    bit   is_counter [CHAINS][LONGEST];
    int   place;
    int   source;

    foreach (is_counter[chain, flop])
      is_counter[chain][flop] = 1'b0;
    for (int counter = 0; counter < 4; counter++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        is_counter[BIT_CHAIN[counter][bit_index]][BIT_PLACE[counter][bit_index]] = 1'b1;
        load_bit[BIT_CHAIN[counter][bit_index]][BIT_PLACE[counter][bit_index]] =
          values[counter][bit_index] ^ BIT_INVERTED[counter][bit_index];
      end
    end

    // test mode with every clock low
    clocks_on = 1'b0;
    #(4 * FABRIC_HALF);
    test_mode = 1'b1;
    #1;
    scan_en = 1'b1;
    #1;

    // Registers without reset that were never written shift out unknown.
    // The snapshot holds them as 0, so that no unknown value passes the
    // SRAM pin registers in later passes.
    if (!from_snapshot)
      unknown_bits = 0;
    for (int shift = 0; shift < LONGEST; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][shift] = scan_out[chain];
        if (from_snapshot && shift < CHAIN_LENGTH[chain] && scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
          later_unknown_bits++;
        if (!from_snapshot) begin
          snapshot[chain][shift] = scan_out[chain];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            snapshot[chain][shift] = 1'b0;
            if (shift < CHAIN_LENGTH[chain])
              unknown_bits++;
          end
        end
        place = LONGEST - 1 - shift;
        source = shift - (LONGEST - CHAIN_LENGTH[chain]);
        if (place >= CHAIN_LENGTH[chain])
          scan_in[chain] = 1'b0;
        else if (is_counter[chain][place])
          scan_in[chain] = load_bit[chain][place];
        else
          scan_in[chain] = snapshot[chain][source] ^ CHAIN_INVERTED[chain];
      end
      #(TEST_HALF) wrck = 1'b1;
      #(TEST_HALF) wrck = 1'b0;
    end

    // back to the functional clocks
    #1;
    scan_en = 1'b0;
    #1;
    test_mode = 1'b0;
    #1;
    clocks_on = 1'b1;
    for (int counter = 0; counter < 4; counter++)
      expected_count[counter] = values[counter];
  endtask

  // counter value as it left the chains in the last pass
  function automatic logic [15:0] shifted_count(int counter);
    logic [15:0] value;
    int          chain;
    int          place;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      chain = BIT_CHAIN[counter][bit_index];
      place = BIT_PLACE[counter][bit_index];
      value[bit_index] = shifted_out[chain][CHAIN_LENGTH[chain] - 1 - place] ^ CHAIN_INVERTED[chain]
                         ^ BIT_INVERTED[counter][bit_index];
    end
    return value;
  endfunction

  int loads;

  task automatic check_load();
    loads++;
    for (int counter = 0; counter < 4; counter++)
      check_count("load", counter, expected_count[counter], $sformatf("after load %0d", loads));
  endtask

  // The state of the first pass with new counter values. The shifts may
  // overwrite SRAM words, so the delay words of the pixels that the next
  // events use are written again. The calibration words are left, because
  // no unknown bit passes the SRAM pins after the first pass, and no count
  // depends on a calibrated time or charge: every cluster has one pixel and
  // every bin of its delay word is the same.
  task automatic restore(input logic [15:0] values [4], input int drop_count, input int zero_count);
    clu_ready = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      lost_used[lane] = 0;
    scan_pass(values, 1'b1);
    check_load();
    for (int i = 0; i < drop_count; i++)
      write_delay(drop_pixels[i], DELAY_WORD);
    for (int i = 0; i < zero_count; i++)
      write_delay(zero_pixels[i], ZERO_WORD);
  endtask

  function automatic void all_counters(output logic [15:0] values [4], input logic [15:0] value);
    foreach (values[counter])
      values[counter] = value;
  endfunction

  // -------------------------------------------------------------------------
  // Setup
  // -------------------------------------------------------------------------

  // Every channel, made active by a commit. The copy that follows it writes
  // the same words into the other set.
  task automatic write_calibration();
    logic [31:0] status;
    int          polls;
    for (int lane = 0; lane < 4; lane++)
      for (int channel = 0; channel < 128; channel++)
        ahb_write(CAL_BASE + 16'(16'h200 * lane + 4 * channel), CAL_WORD);
    ahb_write(REG_COMMIT, 1);
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[2:0] !== 3'b001 && polls < 2000);
    if (status[2:0] !== 3'b001)
      error($sformatf("STATUS 0x%08h after the commit, CAL_VALID and no commit or copy expected", status));
  endtask

  task automatic configure();

    ahb_write(REG_WINDOW_LEN, WINDOW_LEN);
    ahb_write(REG_WINDOW_LIMIT, WINDOW_LIMIT);
    ahb_write(REG_GRACE, GRACE);
    ahb_write(REG_TIME_WINDOW, TIME_WINDOW);
    ahb_write(REG_SEED_THRESHOLD, 0);
    ahb_write(REG_POS_THRESHOLD, 64);
    ahb_write(REG_CTRL, 0);

    write_calibration();
    foreach (drop_pixels[i])
      write_delay(drop_pixels[i], DELAY_WORD);
    foreach (zero_pixels[i])
      write_delay(zero_pixels[i], ZERO_WORD);
    ahb_write(REG_CTRL, 1);
  endtask

  // Registers that the first pass must leave as they were
  localparam int KEPT = 14;

  localparam logic [15:0] KEPT_REGISTER [KEPT] = '{
    REG_CTRL, REG_STATUS, REG_WINDOW_LEN, REG_WINDOW_LIMIT, REG_GRACE, REG_TIME_WINDOW, REG_SEED_THRESHOLD,
    REG_POS_THRESHOLD, REG_HIT_COUNT, REG_HIT_COUNT + 16'h4, REG_HIT_COUNT + 16'h8, REG_HIT_COUNT + 16'hC,
    REG_CLUSTER_COUNT, REG_WINDOW_COUNT
  };
  localparam string KEPT_NAME [KEPT] = '{
    "CTRL", "STATUS bits 4:0", "WINDOW_LEN", "WINDOW_LIMIT", "GRACE", "TIME_WINDOW", "SEED_THRESHOLD",
    "POS_THRESHOLD", "HIT_COUNT0", "HIT_COUNT1", "HIT_COUNT2", "HIT_COUNT3", "CLUSTER_COUNT", "WINDOW_COUNT"
  };

  task automatic read_kept(output logic [31:0] values [KEPT]);
    for (int i = 0; i < KEPT; i++) begin
      ahb_read(KEPT_REGISTER[i], values[i]);
      if (KEPT_REGISTER[i] == REG_STATUS)
        values[i][31:5] = '0;
    end
  endtask

  // Words that the first pass overwrote in the SRAMs, as read at the port
  task automatic count_overwritten();
    logic [31:0] value;
    int          delay_changed;
    int          delay_words;
    int          cal_changed;
    delay_changed = 0;
    delay_words   = 0;
    foreach (drop_pixels[i]) begin
      for (int bin = 0; bin < 4; bin++) begin
        ahb_read(DELAY_BASE + 16'(16'h400 * pixel_lane(drop_pixels[i]) + 4 * (4 * pixel_word(drop_pixels[i]) + bin)),
                 value);
        delay_words++;
        if (value !== DELAY_WORD)
          delay_changed++;
      end
    end
    foreach (zero_pixels[i]) begin
      for (int bin = 0; bin < 4; bin++) begin
        ahb_read(DELAY_BASE + 16'(16'h400 * pixel_lane(zero_pixels[i]) + 4 * (4 * pixel_word(zero_pixels[i]) + bin)),
                 value);
        delay_words++;
        if (value !== ZERO_WORD)
          delay_changed++;
      end
    end
    cal_changed = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int channel = 0; channel < 128; channel++) begin
        ahb_read(CAL_BASE + 16'(16'h200 * lane + 4 * channel), value);
        if (value !== CAL_WORD)
          cal_changed++;
      end
    end
    $display("NOTE the first scan load overwrote %0d of %0d delay words and %0d of 512 calibration shadow words",
             delay_changed, delay_words, cal_changed);
  endtask

  // -------------------------------------------------------------------------
  // CLEAR cycle
  // -------------------------------------------------------------------------

  // Each trial starts from the first pass's state with the clocks in the
  // same phase, so every trial runs the same cycles up to its CLEAR write,
  // which starts CLEAR_DELAY cycles after an anchor. Offset moves the one
  // event of the counter by exactly one clk_core cycle for each step: the
  // hit for a repeat or a lost pair, WINDOW_LIMIT for the dropped seed and
  // GRACE for the zero-weight fit. The trial returns the counter after the
  // CLEAR.
  localparam int OFFSET_LOW  [4] = '{0, 0, -96, -90};
  localparam int OFFSET_HIGH [4] = '{96, 96, 96, 90};
  localparam int CLEAR_DELAY [4] = '{48, 48, 360, 100};

  task automatic clear_trial(input int counter, input int offset, input logic [15:0] start,
                             output logic [31:0] after);
    logic [15:0] values [4];
    int          pixels [4];
    longint      anchor;

    all_counters(values, start);
    restore(values, (counter == DROP) ? seeds_taken + 1 : 0, (counter == ZERO) ? 1 : 0);
    for (int lane = 0; lane < 4; lane++)
      pixels[lane] = (counter == LOST) ? lost_pixel(lane) : repeat_pixel(lane);

    case (counter)
      REPEAT: begin
        wait_swap();
        wait_cycles(16);
        ends_together(pixels, 0, 4'b0001);
        anchor = cycle;
      end
      LOST: begin
        wait_swap();
        wait_cycles(16);
        ends_together(pixels, 1, 4'b0001);
        wait_swap();
        wait_cycles(32);
        anchor = cycle;
      end
      DROP: begin
        clu_ready = 1'b0;
        wait_swap();
        ahb_write(REG_WINDOW_LIMIT, 400 + offset);
        wait_cycles(16);
        send_pixels(drop_pixels[0:seeds_taken]);
        records = 0;
        wait_swap();
        anchor = cycle;
      end
      default: begin
        wait_swap();
        ahb_write(REG_GRACE, 100 + offset);
        wait_cycles(16);
        send_pixels({zero_pixels[0]});
        records      = 0;
        zero_records = 0;
        wait_swap();
        anchor = cycle;
      end
    endcase

    fork
      begin
        if (counter == REPEAT || counter == LOST) begin
          while (cycle < anchor + 8 + offset)
            @(negedge clk_core);
          ends_together(pixels, 0, 4'b0001);
        end
      end
      begin
        while (cycle < anchor + CLEAR_DELAY[counter])
          @(negedge clk_core);
        ahb_write(REG_CLEAR, 1);
      end
    join

    case (counter)
      DROP: begin
        wait_swap();
        clu_ready = 1'b1;
        wait_quiet();
        if (records != seeds_taken)
          error($sformatf("%0d records where %0d seeds were taken", records, seeds_taken));
      end
      ZERO: begin
        wait_records(1, 4000);
        if (zero_records != 1)
          error("the zero-weight pixel gave no zero-weight record");
      end
      default: wait_cycles(64);
    endcase
    read_count(counter, after);
  endtask

  // The CLEAR lands in one cycle of the trial. Bisection over reference
  // trials from 0xFFFE finds the last offset whose event is not counted,
  // which by the CLEAR rule is the event in the CLEAR cycle. From 0xFFFF the
  // counter must give the same results there and at the offsets on each
  // side. The cycle that the CLEAR takes inside the block is not seen at the
  // ports, so the rule below 0xFFFF is taken from the reference trials, not
  // measured.
  task automatic clear_cycle(int counter);
    string       name;
    logic [31:0] reference [int];
    logic [31:0] full [int];
    int          low;
    int          high;
    int          middle;
    string       table_text;

    name = {"clear_cycle.", CASE_SUFFIX[counter]};
    low  = OFFSET_LOW[counter];
    high = OFFSET_HIGH[counter];
    clear_trial(counter, low, 16'hFFFE, reference[low]);
    clear_trial(counter, high, 16'hFFFE, reference[high]);
    if (reference[low] !== 32'd0 || reference[high] !== 32'd1) begin
      report(name, reference[low], 1'b0, "00000000", $sformatf("reference from 0xFFFE, event at offset %0d before the CLEAR", low));
      report(name, reference[high], 1'b0, "00000001", $sformatf("reference from 0xFFFE, event at offset %0d after the CLEAR", high));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      clear_trial(counter, middle, 16'hFFFE, reference[middle]);
      if (reference[middle] === 32'd0) begin
        low = middle;
      end else if (reference[middle] === 32'd1) begin
        high = middle;
      end else begin
        report(name, reference[middle], 1'b0, "00000000/00000001",
               $sformatf("reference from 0xFFFE, event at offset %0d", middle));
        return;
      end
    end
    clear_trial(counter, low - 1, 16'hFFFE, reference[low - 1]);
    for (int offset = low - 1; offset <= high; offset++)
      clear_trial(counter, offset, 16'hFFFF, full[offset]);

    table_text = "";
    foreach (reference[offset])
      table_text = {table_text, $sformatf(" %0d:%0h", offset, reference[offset])};
    $display("NOTE %s CLEAR-cycle reference sweep from 0xFFFE (offset:count after CLEAR):%s",
             COUNT_NAME[counter], table_text);
    $display("NOTE %s event in the CLEAR cycle at offset %0d, from 0xFFFF: %0h %0h %0h at offsets %0d to %0d",
             COUNT_NAME[counter], low, full[low - 1], full[low], full[high], low - 1, high);

    report(name, reference[low - 1], 1'b0, "00000000", "reference from 0xFFFE, event one cycle before the CLEAR cycle");
    report(name, full[low - 1], 1'b0, "00000000", "from 0xFFFF, event one cycle before the CLEAR cycle");
    report(name, full[low], 1'b0, "00000000", "from 0xFFFF, event in the CLEAR cycle");
    report(name, full[high], 1'b0, "00000001", "from 0xFFFF, event one cycle after the CLEAR cycle");
  endtask

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------

  // The read's address phase is driven as rst_core_n rises, so the first
  // rising hclk edge after the reset samples it. The specification allows
  // ERROR until the release reaches the fabric side, and any other answer
  // must be the reset value.
  task automatic reset_case(bit short_pulse);
    logic [15:0] values [4];
    logic [31:0] value;
    bit          failed;
    string       suffix;

    suffix = short_pulse ? "_short" : "";
    all_counters(values, 16'hFFFF);
    restore(values, 0, 0);
    wait_cycles(20);

    @(posedge hclk);
    if (short_pulse) begin
      // 2 ns low, clear of every rising clk_core edge
      @(posedge clk_core);
      #1;
      rst_core_n = 1'b0;
      #2;
      rst_core_n = 1'b1;
    end else begin
      #3;
      rst_core_n = 1'b0;
      repeat (4) @(posedge clk_core);
      @(posedge hclk);
      #3;
      rst_core_n = 1'b1;
    end
    ahb_transfer(1'b0, COUNT_REGISTER[REPEAT], '0, value, failed, 1'b1);
    report({"first_read", suffix}, value, failed, "error/00000000",
           "REPEAT_COUNT read with its address phase in the first hclk cycle after the reset");

    repeat (8) @(posedge hclk);
    for (int counter = 0; counter < 4; counter++) begin
      ahb_transfer(1'b0, COUNT_REGISTER[counter], '0, value, failed);
      report({"reset", suffix}, value, failed, "00000000",
             $sformatf("%s after a core reset from 0xFFFF", COUNT_NAME[counter]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    logic [31:0] kept_before [KEPT];
    logic [31:0] kept_after [KEPT];
    logic [31:0] value;
    logic [15:0] values [4];
    logic [15:0] read_back [4];
    int          dropped;

    for (int lane = 0; lane < 4; lane++) begin
      hit_valid[lane] = 1'b0;
      hit_data[lane]  = '0;
    end

    // resets
    repeat (4) @(posedge hclk);
    wrstn = 1'b1;
    #3.1 rst_core_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (20) @(posedge hclk);

    configure();

    // events counted from zero; the drop run finds how many seeds the
    // engines take with the output held
    for (int counter = 0; counter < 4; counter++)
      expected_count[counter] = '0;
    for (int counter = 0; counter < 4; counter++) begin
      if (counter == DROP) begin
        seeds_taken = 0;
        drop_events(SETUP_SEEDS, dropped);
        seeds_taken = records;
        $display("NOTE with the output held, the engines took %0d of %0d seeds and %0d were dropped",
                 seeds_taken, SETUP_SEEDS, dropped);
        if (seeds_taken == 0 || dropped < 3)
          error($sformatf("%0d seeds taken, %0d dropped: the drop cases need at least one taken and three dropped",
                          seeds_taken, dropped));
        expected_count[DROP] = 16'(dropped);
        check_count("generate.drop", DROP, expected_count[DROP], "after one window limit");
      end else begin
        step({"generate.", CASE_SUFFIX[counter]}, counter, 1);
        if (counter == REPEAT || counter == LOST)
          step({"generate.", CASE_SUFFIX[counter]}, counter, 4, " in one cycle");
        else
          step({"generate.", CASE_SUFFIX[counter]}, counter, 4);
      end
    end

    // first pass: the chains give the whole state and take it back
    wait_swap();
    wait_cycles(100);
    read_kept(kept_before);
    for (int counter = 0; counter < 4; counter++) begin
      read_count(counter, value);
      read_back[counter] = value[15:0];
    end
    values = '{16'hFFF5, 16'hFFF5, 16'hFFFC, 16'hFFFC};
    scan_pass(values, 1'b0);
    for (int counter = 0; counter < 4; counter++)
      report("map", {16'h0000, shifted_count(counter)}, 1'b0, $sformatf("%08h", {16'h0000, read_back[counter]}),
             $sformatf("%s as shifted out", COUNT_NAME[counter]));
    read_kept(kept_after);
    for (int i = 0; i < KEPT; i++) begin
      if (KEPT_REGISTER[i] == REG_WINDOW_COUNT)
        report("kept", kept_after[i] - kept_before[i] < 4 ? kept_after[i] : 32'hFFFF_FFFF, 1'b0, $sformatf("%08h", kept_after[i]),
               "WINDOW_COUNT, at most three swaps on");
      else
        report("kept", kept_after[i], 1'b0, $sformatf("%08h", kept_before[i]), KEPT_NAME[i]);
    end
    check_load();
    $display("NOTE the first scan load shifted out %0d unknown bits, loaded as 0", unknown_bits);
    count_overwritten();
    write_calibration();
    foreach (drop_pixels[i])
      write_delay(drop_pixels[i], DELAY_WORD);
    foreach (zero_pixels[i])
      write_delay(zero_pixels[i], ZERO_WORD);

    // steps of one and four up to 0xFFFF and past it, then more events
    for (int counter = REPEAT; counter <= LOST; counter++) begin
      step({"multi.", CASE_SUFFIX[counter]}, counter, 4, " in one cycle");
      step({"multi.", CASE_SUFFIX[counter]}, counter, 4, " in one cycle");
      step({"single.", CASE_SUFFIX[counter]}, counter, 1);
      step({"single.", CASE_SUFFIX[counter]}, counter, 1);
      step({"single.", CASE_SUFFIX[counter]}, counter, 1);
      step({"hold.", CASE_SUFFIX[counter]}, counter, 4, " in one cycle");
      step({"hold.", CASE_SUFFIX[counter]}, counter, 1);
    end
    for (int counter = DROP; counter <= ZERO; counter++) begin
      step({"single.", CASE_SUFFIX[counter]}, counter, 1);
      step({"single.", CASE_SUFFIX[counter]}, counter, 1);
      step({"single.", CASE_SUFFIX[counter]}, counter, 1);
      step({"single.", CASE_SUFFIX[counter]}, counter, 1);
      step({"hold.", CASE_SUFFIX[counter]}, counter, 3);
    end

    // CLEAR from saturation, then counting again
    ahb_write(REG_CLEAR, 1);
    for (int counter = 0; counter < 4; counter++) begin
      check_count({"clear.", CASE_SUFFIX[counter]}, counter, 16'h0000,
                  {"after CLEAR from 0x", $sformatf("%04h", expected_count[counter]).toupper()});
      expected_count[counter] = '0;
    end
    for (int counter = 0; counter < 4; counter++)
      step({"clear.", CASE_SUFFIX[counter]}, counter, 1);

    // steps of 2, 3 and 4 that carry out of bit 15
    values = '{16'hFFFE, 16'hFFFD, 16'h0000, 16'h0000};
    restore(values, 0, 0);
    step("multi.repeat", REPEAT, 4, " in one cycle");
    step("multi.lost", LOST, 3, " in one cycle");
    values = '{16'hFFFD, 16'hFFFE, 16'h0000, 16'h0000};
    restore(values, 0, 0);
    step("multi.repeat", REPEAT, 3, " in one cycle");
    step("multi.lost", LOST, 4, " in one cycle");
    values = '{16'hFFFE, 16'hFFFE, 16'h0000, 16'h0000};
    restore(values, 0, 0);
    step("multi.repeat", REPEAT, 2, " in one cycle");
    step("multi.lost", LOST, 2, " in one cycle");

    // an event in the CLEAR cycle
    for (int counter = 0; counter < 4; counter++)
      clear_cycle(counter);

    // core reset from saturation
    reset_case(1'b0);
    reset_case(1'b1);

    $display("NOTE %0d scan loads of %0d shift cycles, %0d unknown bits shifted out after the first, %0d errors, simulation ended at %0.1f us",
             loads, LONGEST, later_unknown_bits, errors, $realtime / 1000.0);
    $display("SATURATION_DONE");
    $finish;
  end

  initial begin
    #40ms;
    error("watchdog: the sequence did not end within 40 ms");
    $finish;
  end

endmodule
