// ---------------------------------------------------------------------------
// hit_lane.sv : hit calibration, end pairing and lane memories
// ---------------------------------------------------------------------------

module hit_lane
  import ct_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_rst_n,
  input  logic                  scan_en,
  input  logic                  datapath_clear,

  // hit port
  input  logic                  hit_valid,
  output logic                  hit_ready,
  input  logic [39:0]           hit_data,

  // configuration
  input  logic                  enable,
  input  logic [12:0]           seed_threshold,
  input  logic [15:0]           pos_threshold,

  // window control
  input  logic                  write_bank,
  input  logic                  grace,
  input  logic [TIME_W-1:0]     boundary_time,
  input  logic                  boundary_valid,
  input  logic                  swap,
  input  logic                  window_start,
  input  logic                  cal_active_set,
  input  logic                  commit_pending,
  input  logic                  cal_copy_start,
  input  logic                  cluster_active,

  output logic [TIME_W-1:0]     newest_time,
  output logic                  newest_valid,
  output logic                  old_bank_busy,
  output logic                  copy_busy,
  output logic                  idle,

  // counter events
  output logic                  hit_accepted,
  output logic                  repeat_end,
  output logic                  lost_pair,

  // clustering bank port
  input  logic                  cl_read,
  input  logic [5:0]            cl_addr,
  output logic [63:0]           cl_rdata,
  output logic [WORDS-1:0]      complete,
  output logic [WORDS-1:0]      seedable,

  // delay port
  input  logic                  dly_read,
  input  logic [7:0]            dly_addr,
  output logic [31:0]           dly_rdata,

  // AHB SRAM port
  input  logic                  sram_req,
  input  logic                  sram_write,
  input  logic                  sram_select,
  input  logic [7:0]            sram_addr,
  input  logic [31:0]           sram_wdata,
  output logic                  sram_ack,
  output logic [31:0]           sram_rdata,

  // memory BIST
  input  logic                  bist_hold,
  input  logic                  bist_en,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [3:0]            bist_done,
  output logic [3:0]            bist_fail
);

  localparam int BANK_A = 0;
  localparam int BANK_B = 1;
  localparam int CAL    = 2;
  localparam int DELAY  = 3;

  // -------------------------------------------------------------------------
  // Lane clock
  // -------------------------------------------------------------------------

  // The lane clock runs for two cycles after the last request, so that the
  // macro enables fall and the read registers take their last word.
  logic       lane_request;
  logic [1:0] request_delay;
  logic       lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[0], lane_request};
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_request || (|request_delay)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // -------------------------------------------------------------------------
  // Hit port
  // -------------------------------------------------------------------------

  logic transfer;

  assign transfer = hit_valid && hit_ready;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= enable && !transfer && !datapath_clear;
    end
  end

  // -------------------------------------------------------------------------
  // Stage valid bits
  // -------------------------------------------------------------------------

  logic l1_valid;
  logic l2_valid;
  logic l3_valid;
  logic l4_valid;
  logic l5_valid;
  logic l4_repeat;
  logic pipeline_clk;

  // stage valid bits, pair events, newest flag and bank address
  clock_gate u_pipeline_gate (
    .clk         (lane_clk),
    .enable      (transfer || l1_valid || l2_valid || l3_valid || l4_valid || l5_valid ||
                  repeat_end || lost_pair || datapath_clear || (window_start && newest_valid)),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid   <= 1'b0;
      l2_valid   <= 1'b0;
      l3_valid   <= 1'b0;
      l4_valid   <= 1'b0;
      l5_valid   <= 1'b0;
      repeat_end <= 1'b0;
    end else if (datapath_clear) begin
      l1_valid   <= 1'b0;
      l2_valid   <= 1'b0;
      l3_valid   <= 1'b0;
      l4_valid   <= 1'b0;
      l5_valid   <= 1'b0;
      repeat_end <= 1'b0;
    end else begin
      l1_valid   <= transfer;
      l2_valid   <= l1_valid;
      l3_valid   <= l2_valid;
      l4_valid   <= l3_valid;
      l5_valid   <= l4_valid && !l4_repeat;
      repeat_end <= l4_valid && l4_repeat;
    end
  end

  assign hit_accepted = l1_valid;

  // -------------------------------------------------------------------------
  // L1: input register
  // -------------------------------------------------------------------------

  logic              stage1_clk;
  logic [5:0]        l1_word;
  logic              l1_end;
  logic [TIME_W-1:0] l1_time;
  logic [10:0]       l1_charge;
  logic [3:0]        l1_flags;
  logic              l1_early;

  clock_gate u_stage1_gate (
    .clk         (lane_clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // A hit that follows the previous one after exactly three cycles would
  // read its bank word in the cycle of that hit's write, so it reads one
  // cycle early, in L1, before its bank is chosen.
  always_ff @(posedge stage1_clk) begin
    l1_word   <= hit_data[HIT_CH_LSB+1 +: 6];
    l1_end    <= hit_data[HIT_CH_LSB];
    l1_time   <= hit_data[HIT_TIME_LSB +: TIME_W];
    l1_charge <= hit_data[HIT_Q_LSB +: 11];
    l1_flags  <= hit_data[HIT_FLAG_LSB +: 4];
    l1_early  <= l3_valid;
  end

  // -------------------------------------------------------------------------
  // L1: bank choice
  // -------------------------------------------------------------------------

  logic [1:0][WORDS-1:0] end0_map;
  logic [1:0][WORDS-1:0] end1_map;
  logic [1:0][WORDS-1:0] seed_map;

  // later stages, L2 is always empty while L1 holds a hit
  logic [5:0]  l3_word;
  logic        l3_end;
  logic        l3_bank;
  logic [5:0]  l4_word;
  logic        l4_end;
  logic        l4_bank;
  logic [5:0]  l5_word;
  logic        l5_end;
  logic        l5_bank;

  // ends present per bank, index {bank, end}
  logic [1:0][1:0] present;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int side = 0; side < 2; side++) begin
        present[bank][side] = (side == 0) ? end0_map[bank][l1_word] : end1_map[bank][l1_word];
        present[bank][side] |= l3_valid && l3_bank == 1'(bank) && l3_word == l1_word && l3_end == 1'(side);
        present[bank][side] |= l4_valid && l4_bank == 1'(bank) && l4_word == l1_word && l4_end == 1'(side);
        present[bank][side] |= l5_valid && l5_bank == 1'(bank) && l5_word == l1_word && l5_end == 1'(side);
      end
    end
  end

  logic new_this;
  logic new_other;
  logic old_this;
  logic old_other;
  logic pair_in_new;
  logic pair_in_old;
  logic l1_undecided;
  logic l1_bank;
  logic l1_repeat;
  logic l1_merge;
  logic l1_lost;

  assign new_this  = present[write_bank][l1_end];
  assign new_other = present[write_bank][!l1_end];
  assign old_this  = present[!write_bank][l1_end];
  assign old_other = present[!write_bank][!l1_end];

  // rules 1 and 2, the old bank only while it is open
  assign pair_in_new = new_other && !new_this;
  assign pair_in_old = grace && old_other && !old_this;

  // rule 3 waits for the calibrated time in L3
  assign l1_undecided = grace && !pair_in_new && !pair_in_old;
  assign l1_bank      = (pair_in_old && !pair_in_new) ? !write_bank : write_bank;
  assign l1_merge     = pair_in_new || pair_in_old;
  assign l1_repeat    = !l1_merge && new_this;
  assign l1_lost      = !grace && !new_this && !new_other && old_other && !old_this;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pair <= 1'b0;
    end else begin
      lost_pair <= l1_valid && l1_lost && !datapath_clear;
    end
  end

  // -------------------------------------------------------------------------
  // L2: calibration word at the macro, bank read address
  // -------------------------------------------------------------------------

  logic              stage2_clk;
  logic [5:0]        l2_word;
  logic              l2_end;
  logic [TIME_W-1:0] l2_time;
  logic [10:0]       l2_charge;
  logic [3:0]        l2_flags;
  logic              l2_bank;
  logic              l2_undecided;
  logic              l2_repeat;
  logic              l2_merge;
  logic              l2_repeat_old;
  logic              l2_repeat_new;

  clock_gate u_stage2_gate (
    .clk         (lane_clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    l2_word       <= l1_word;
    l2_end        <= l1_end;
    l2_time       <= l1_time;
    l2_charge     <= l1_charge;
    l2_flags      <= l1_flags;
    l2_bank       <= l1_bank;
    l2_undecided  <= l1_undecided;
    l2_repeat     <= l1_repeat && !l1_undecided;
    l2_merge      <= l1_merge;
    l2_repeat_old <= old_this;
    l2_repeat_new <= new_this;
  end

  // -------------------------------------------------------------------------
  // L3: calibration, bank word at the macro
  // -------------------------------------------------------------------------

  logic              stage3_clk;
  logic [TIME_W-1:0] l3_time;
  logic [10:0]       l3_charge;
  logic [3:0]        l3_flags;
  logic              l3_first_bank;
  logic              l3_undecided;
  logic              l3_known_repeat;
  logic              l3_merge;
  logic              l3_repeat_old;
  logic              l3_repeat_new;
  logic              l3_old_window;
  logic [TIME_W-1:0] l2_from_boundary;

  assign l2_from_boundary = l2_time - boundary_time;

  clock_gate u_stage3_gate (
    .clk         (lane_clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // window of a rule 3 hit taken in L2, so that L3 needs one adder
  always_ff @(posedge stage3_clk) begin
    l3_word          <= l2_word;
    l3_end           <= l2_end;
    l3_time          <= l2_time;
    l3_charge        <= l2_charge;
    l3_flags         <= l2_flags;
    l3_first_bank    <= l2_bank;
    l3_undecided     <= l2_undecided;
    l3_known_repeat  <= l2_repeat;
    l3_merge         <= l2_merge;
    l3_repeat_old    <= l2_repeat_old;
    l3_repeat_new    <= l2_repeat_new;
    l3_old_window    <= boundary_valid && l2_from_boundary[TIME_W-1];
  end

  logic [31:0]       cal_rdata;
  logic [TIME_W-1:0] offset;
  logic [15:0]       gain;
  logic [TIME_W-1:0] l3_time_cal;
  logic [18:0]       l3_scaled;
  logic [11:0]       l3_charge_cal;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]        l3_fraction;
  // verilator lint_on UNUSEDSIGNAL
  logic              l3_repeat;

  assign offset = {{(TIME_W-16){cal_rdata[15]}}, cal_rdata[15:0]};
  assign gain   = cal_rdata[31:16];

  // The window boundary lies in the hits' own time stamps, before calibration.
  assign l3_time_cal    = l3_time + offset;

  assign {l3_scaled, l3_fraction} = l3_charge * gain;
  assign l3_charge_cal = (|l3_scaled[18:12]) ? 12'hFFF : l3_scaled[11:0];

  // rule 3
  assign l3_bank   = l3_undecided ? (l3_first_bank ^ l3_old_window) : l3_first_bank;
  assign l3_repeat = l3_undecided ? (l3_old_window ? l3_repeat_old : l3_repeat_new) : l3_known_repeat;

  // -------------------------------------------------------------------------
  // L4: merge with the bank word or the last write
  // -------------------------------------------------------------------------

  logic              stage4_clk;
  logic              l4_merge;
  logic [TIME_W-1:0] l4_time;
  logic [11:0]       l4_charge;
  logic [3:0]        l4_flags;

  clock_gate u_stage4_gate (
    .clk         (lane_clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    l4_word   <= l3_word;
    l4_end    <= l3_end;
    l4_bank   <= l3_bank;
    l4_repeat <= l3_repeat;
    l4_merge  <= l3_merge;
    l4_time   <= l3_time_cal;
    l4_charge <= l3_charge_cal;
    l4_flags  <= l3_flags;
  end

  logic [1:0][63:0]  bank_rdata;
  logic [63:0]       bank_din;
  logic              forward;
  logic [TIME_W-1:0] stored_time;
  logic [12:0]       stored_charge;
  logic [3:0]        stored_flags;

  // The previous hit may have written this word after it was read, so the
  // last write is taken whenever it matches bank and word.
  assign forward = l5_bank == l4_bank && l5_word == l4_word;

  assign stored_time   = forward ? bank_din[BW_TIME_LSB +: TIME_W] : bank_rdata[l4_bank][BW_TIME_LSB +: TIME_W];
  assign stored_charge = forward ? bank_din[BW_Q_LSB +: 13] : bank_rdata[l4_bank][BW_Q_LSB +: 13];
  assign stored_flags  = forward ? bank_din[BW_FLAG_LSB +: 4] : bank_rdata[l4_bank][BW_FLAG_LSB +: 4];

  // pair arithmetic
  logic [TIME_W-1:0] time0;
  logic [TIME_W-1:0] time1;
  logic [TIME_W-1:0] difference;
  logic [TIME_W-1:0] mean;
  logic [12:0]       charge_sum;
  logic [TIME_W:0]   above_upper;
  logic [TIME_W:0]   above_lower;
  logic [1:0]        bin;
  logic              seed;

  assign time0      = l4_end ? stored_time : l4_time;
  assign time1      = l4_end ? l4_time : stored_time;
  assign difference = time1 - time0;
  assign mean       = time0 + {difference[TIME_W-1], difference[TIME_W-1:1]};
  assign charge_sum = stored_charge + {1'b0, l4_charge};

  // position bin against +T and -T
  assign above_upper = {difference[TIME_W-1], difference} - {3'b000, pos_threshold};
  assign above_lower = {difference[TIME_W-1], difference} + {3'b000, pos_threshold};

  always_comb begin
    if (!difference[TIME_W-1]) begin
      bin = above_upper[TIME_W] ? 2'd2 : 2'd3;
    end else begin
      bin = above_lower[TIME_W] ? 2'd0 : 2'd1;
    end
  end

  assign seed = charge_sum >= seed_threshold;

  logic [63:0] merged;
  logic [63:0] single;

  assign merged = {9'd0, stored_flags | l4_flags, bin, charge_sum, difference, mean};
  assign single = {9'd0, l4_flags, 2'd0, {1'b0, l4_charge}, {TIME_W{1'b0}}, l4_time};

  // -------------------------------------------------------------------------
  // L5: bank write data
  // -------------------------------------------------------------------------

  logic stage5_clk;
  logic l5_seed;

  clock_gate u_stage5_gate (
    .clk         (lane_clk),
    .enable      (l4_valid && !l4_repeat),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    l5_word  <= l4_word;
    l5_end   <= l4_end;
    l5_bank  <= l4_bank;
    l5_seed  <= l4_merge && seed;
    bank_din <= l4_merge ? merged : single;
  end

  // -------------------------------------------------------------------------
  // Newest time stamp
  // -------------------------------------------------------------------------

  // Taken in L1, so that every hit accepted before a swap counts in its
  // boundary. The window control takes the boundary in the cycle after the
  // swap, and the newest time starts again with the hit in L1 then, so that
  // a lane that has been idle for a window never sets the boundary.
  logic              newest_clk;
  logic [TIME_W-1:0] newest_step;
  logic              newer;

  assign newest_step = l1_time - newest_time;
  assign newer       = !newest_valid || window_start || (!newest_step[TIME_W-1] && newest_step != '0);

  clock_gate u_newest_gate (
    .clk         (lane_clk),
    .enable      (l1_valid && newer),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_time <= l1_time;
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else if (datapath_clear) begin
      newest_valid <= 1'b0;
    end else if (window_start) begin
      newest_valid <= l1_valid;
    end else if (l1_valid) begin
      newest_valid <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Bitmaps
  // -------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bitmap
    logic map_clk;
    logic map_write;
    logic map_clear;

    assign map_write = l5_valid && l5_bank == 1'(bank);
    assign map_clear = datapath_clear || (swap && write_bank != 1'(bank));

    clock_gate u_map_gate (
      .clk         (lane_clk),
      .enable      (map_write || map_clear),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    logic [WORDS-1:0] end0;
    logic [WORDS-1:0] end1;
    logic [WORDS-1:0] seeds;

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        end0  <= '0;
        end1  <= '0;
        seeds <= '0;
      end else if (map_clear) begin
        end0  <= '0;
        end1  <= '0;
        seeds <= '0;
      end else if (map_write) begin
        if (l5_end) begin
          end1[l5_word] <= 1'b1;
        end else begin
          end0[l5_word] <= 1'b1;
        end
        if (l5_seed) begin
          seeds[l5_word] <= 1'b1;
        end
      end
    end

    assign end0_map[bank] = end0;
    assign end1_map[bank] = end1;
    assign seed_map[bank] = seeds;
  end

  assign complete = write_bank ? (end0_map[BANK_A] & end1_map[BANK_A])
                               : (end0_map[BANK_B] & end1_map[BANK_B]);
  assign seedable = write_bank ? seed_map[BANK_A] : seed_map[BANK_B];

  // -------------------------------------------------------------------------
  // Lane state for the window control
  // -------------------------------------------------------------------------

  logic any_in_flight;

  assign any_in_flight = l1_valid || l2_valid || l3_valid || l4_valid || l5_valid;

  // After the grace period no hit in L1 can choose the old bank.
  assign old_bank_busy = (l1_valid && grace)
                      || (l2_valid && (l2_undecided || l2_bank != write_bank))
                      || (l3_valid && (l3_undecided || l3_first_bank != write_bank))
                      || (l4_valid && l4_bank != write_bank)
                      || (l5_valid && l5_bank != write_bank);

  // -------------------------------------------------------------------------
  // Bank pins
  // -------------------------------------------------------------------------

  logic       bank_write;
  logic       early_read;
  logic       normal_read;
  logic [1:0] bank_enable;
  logic       bank_write_enable;
  logic [5:0] bank_addr;

  assign bank_write  = l4_valid && !l4_repeat;
  assign early_read  = transfer && l3_valid;
  assign normal_read = l1_valid && l1_merge && !l1_early;

  // Enables take the synchronous reset only, so a reset never cuts a write
  // short inside the macro's hold window.
  always_ff @(posedge lane_clk) begin
    if (!sync_rst_n || datapath_clear) begin
      bank_enable       <= '0;
      bank_write_enable <= 1'b0;
    end else begin
      bank_enable       <= '0;
      bank_write_enable <= bank_write;
      if (bank_write) begin
        bank_enable[l4_bank] <= 1'b1;
      end else if (early_read) begin
        bank_enable[write_bank]  <= 1'b1;
        bank_enable[!write_bank] <= grace || swap;
      end else if (normal_read) begin
        bank_enable[l1_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (bank_write) begin
      bank_addr <= l4_word;
    end else if (early_read) begin
      bank_addr <= hit_data[HIT_CH_LSB+1 +: 6];
    end else if (normal_read) begin
      bank_addr <= l1_word;
    end
  end

  // the clustering side reads the bank that is not written
  logic       cl_bank;
  logic [1:0] cl_select;

  assign cl_select[BANK_A] = cl_read && write_bank;
  assign cl_select[BANK_B] = cl_read && !write_bank;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_bank <= 1'b0;
    end else if (cl_read) begin
      cl_bank <= !write_bank;
    end
  end

  assign cl_rdata = bank_rdata[cl_bank];

  // -------------------------------------------------------------------------
  // Calibration copy
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_READ,
    COPY_ISSUED,
    COPY_OUTPUT,
    COPY_LOAD,
    COPY_WRITE
  } copy_state_t;

  copy_state_t copy_state;
  logic [6:0]  copy_channel;
  logic        quiet;
  logic        bist_en_last;
  logic        copy_read_grant;
  logic        copy_write_grant;

  // no new access next to a change of A_BIST_EN
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
    end
  end

  assign quiet = bist_en || bist_en_last;

  assign copy_read_grant  = copy_state == COPY_READ && !transfer && !quiet;
  assign copy_write_grant = copy_state == COPY_WRITE && !transfer && !quiet;

  // A copy starts only on a pending commit.
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (lane_clk),
    .enable      (commit_pending || copy_busy || datapath_clear),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state   <= COPY_IDLE;
      copy_channel <= '0;
    end else if (datapath_clear) begin
      copy_state   <= COPY_IDLE;
      copy_channel <= '0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (cal_copy_start) begin
            copy_state   <= COPY_READ;
            copy_channel <= '0;
          end
        end
        COPY_READ: begin
          if (copy_read_grant) begin
            copy_state <= COPY_ISSUED;
          end
        end
        COPY_ISSUED: begin
          copy_state <= COPY_OUTPUT;
        end
        COPY_OUTPUT: begin
          copy_state <= COPY_LOAD;
        end
        COPY_LOAD: begin
          copy_state <= COPY_WRITE;
        end
        COPY_WRITE: begin
          if (copy_write_grant) begin
            copy_channel <= copy_channel + 7'd1;
            copy_state   <= (copy_channel == 7'd127) ? COPY_IDLE : COPY_READ;
          end
        end
        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  assign copy_busy = copy_state != COPY_IDLE;

  // -------------------------------------------------------------------------
  // AHB SRAM port
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_DELAY,
    AHB_ISSUED,
    AHB_OUTPUT,
    AHB_ACK
  } ahb_state_t;

  ahb_state_t ahb_state;
  logic       ahb_target;
  logic       ahb_cal_grant;
  logic       ahb_delay_load;
  logic       ahb_delay_done;

  assign ahb_cal_grant  = ahb_state == AHB_IDLE && sram_req && !sram_select
                       && !copy_busy && !transfer && !quiet;
  assign ahb_delay_load = ahb_state == AHB_IDLE && sram_req && sram_select && !quiet;

  // a functional delay read takes the cycle, and the access tries again
  assign ahb_delay_done = ahb_state == AHB_DELAY && !dly_read;

  logic ahb_clk;

  clock_gate u_ahb_gate (
    .clk         (lane_clk),
    .enable      (sram_req || ahb_state != AHB_IDLE),
    .test_enable (scan_en),
    .gated_clk   (ahb_clk)
  );

  always_ff @(posedge ahb_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_state  <= AHB_IDLE;
      ahb_target <= 1'b0;
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          if (ahb_cal_grant) begin
            ahb_state  <= AHB_ISSUED;
            ahb_target <= 1'b0;
          end else if (ahb_delay_load) begin
            ahb_state  <= AHB_DELAY;
            ahb_target <= 1'b1;
          end
        end
        AHB_DELAY: begin
          if (ahb_delay_done) begin
            ahb_state <= AHB_OUTPUT;
          end
        end
        AHB_ISSUED: begin
          ahb_state <= AHB_OUTPUT;
        end
        AHB_OUTPUT: begin
          ahb_state <= AHB_ACK;
        end
        AHB_ACK: begin
          ahb_state <= AHB_IDLE;
        end
        default: begin
          ahb_state <= AHB_IDLE;
        end
      endcase
    end
  end

  assign sram_ack   = ahb_state == AHB_ACK;
  assign sram_rdata = ahb_target ? dly_rdata : cal_rdata;

  // -------------------------------------------------------------------------
  // Calibration pins
  // -------------------------------------------------------------------------

  logic        cal_load;
  logic        cal_pins_clk;
  logic        cal_enable;
  logic        cal_write_enable;
  logic [7:0]  cal_addr;
  logic [31:0] cal_din;

  assign cal_load = transfer || copy_read_grant || copy_write_grant || ahb_cal_grant
                 || copy_state == COPY_LOAD;

  always_ff @(posedge lane_clk) begin
    if (!sync_rst_n || datapath_clear) begin
      cal_enable       <= 1'b0;
      cal_write_enable <= 1'b0;
    end else begin
      cal_enable       <= transfer || copy_read_grant || copy_write_grant || ahb_cal_grant;
      cal_write_enable <= copy_write_grant || (ahb_cal_grant && sram_write);
    end
  end

  clock_gate u_cal_pins_gate (
    .clk         (lane_clk),
    .enable      (cal_load),
    .test_enable (scan_en),
    .gated_clk   (cal_pins_clk)
  );

  // AHB accesses and copy writes go to the shadow set
  always_ff @(posedge cal_pins_clk) begin
    if (transfer) begin
      cal_addr <= {cal_active_set, hit_data[HIT_CH_LSB +: 7]};
    end else if (copy_read_grant) begin
      cal_addr <= {cal_active_set, copy_channel};
    end else if (copy_write_grant) begin
      cal_addr <= {!cal_active_set, copy_channel};
    end else if (ahb_cal_grant) begin
      cal_addr <= {!cal_active_set, sram_addr[6:0]};
    end
    if (copy_state == COPY_LOAD) begin
      cal_din <= cal_rdata;
    end else if (ahb_cal_grant) begin
      cal_din <= sram_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Delay pins
  // -------------------------------------------------------------------------

  logic        delay_pins_clk;
  logic        ahb_delay_enable;
  logic        ahb_delay_write;
  logic [7:0]  ahb_delay_addr;
  logic [31:0] ahb_delay_din;

  always_ff @(posedge lane_clk) begin
    if (!sync_rst_n) begin
      ahb_delay_enable <= 1'b0;
    end else if (ahb_delay_load) begin
      ahb_delay_enable <= 1'b1;
    end else if (ahb_delay_done) begin
      ahb_delay_enable <= 1'b0;
    end
  end

  clock_gate u_delay_pins_gate (
    .clk         (lane_clk),
    .enable      (ahb_delay_load),
    .test_enable (scan_en),
    .gated_clk   (delay_pins_clk)
  );

  always_ff @(posedge delay_pins_clk) begin
    ahb_delay_write <= sram_write;
    ahb_delay_addr  <= sram_addr;
    ahb_delay_din   <= sram_wdata;
  end

  // -------------------------------------------------------------------------
  // Lane idle
  // -------------------------------------------------------------------------

  // Memory BIST may start only when no macro of the lane has work queued.
  assign idle = !any_in_flight && !copy_busy && ahb_state == AHB_IDLE && !sram_req;

  // -------------------------------------------------------------------------
  // Memories and BIST collars
  // -------------------------------------------------------------------------

  logic [3:0]       collar_men;
  logic [3:0]       collar_wen;
  logic [3:0]       collar_ren;
  logic [1:0][5:0]  bank_bist_addr;
  logic [1:0][63:0] bank_bist_din;
  logic [7:0]       cal_bist_addr;
  logic [31:0]      cal_bist_din;
  logic [7:0]       delay_bist_addr;
  logic [31:0]      delay_bist_din;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       men;
    logic       wen;
    logic [5:0] addr;

    assign men  = bank_enable[bank] || cl_select[bank];
    assign wen  = bank_enable[bank] && bank_write_enable;
    assign addr = bank_enable[bank] ? bank_addr : cl_addr;

    sram_64x64 u_sram (
      .clk       (lane_clk),
      .rst_n     (rst_n),
      .sync_rst_n (sync_rst_n),
      .scan_en   (scan_en),
      .men       (men),
      .wen       (wen),
      .ren       (!wen),
      .addr      (addr),
      .din       (bank_din),
      .rdata     (bank_rdata[bank]),
      .bist_en   (bist_en),
      .bist_men  (collar_men[bank]),
      .bist_wen  (collar_wen[bank]),
      .bist_ren  (collar_ren[bank]),
      .bist_addr (bank_bist_addr[bank]),
      .bist_din  (bank_bist_din[bank])
    );

    mbist_collar #(
      .WORDS (64),
      .WIDTH (64)
    ) u_collar (
      .clk       (lane_clk),
      .rst_n     (sync_rst_n),
      .scan_en   (scan_en),
      .bist_hold (bist_hold),
      .bist_cmd  (bist_cmd),
      .rdata     (bank_rdata[bank]),
      .mem_men   (collar_men[bank]),
      .mem_wen   (collar_wen[bank]),
      .mem_ren   (collar_ren[bank]),
      .mem_addr  (bank_bist_addr[bank]),
      .mem_din   (bank_bist_din[bank]),
      .done      (bist_done[bank]),
      .fail      (bist_fail[bank])
    );
  end

  sram_256x32 u_cal_sram (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .sync_rst_n (sync_rst_n),
    .scan_en   (scan_en),
    .men       (cal_enable),
    .wen       (cal_write_enable),
    .ren       (!cal_write_enable),
    .addr      (cal_addr),
    .din       (cal_din),
    .rdata     (cal_rdata),
    .bist_en   (bist_en),
    .bist_men  (collar_men[CAL]),
    .bist_wen  (collar_wen[CAL]),
    .bist_ren  (collar_ren[CAL]),
    .bist_addr (cal_bist_addr),
    .bist_din  (cal_bist_din)
  );

  mbist_collar #(
    .WORDS (256),
    .WIDTH (32)
  ) u_cal_collar (
    .clk       (lane_clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .bist_hold (bist_hold),
    .bist_cmd  (bist_cmd),
    .rdata     (cal_rdata),
    .mem_men   (collar_men[CAL]),
    .mem_wen   (collar_wen[CAL]),
    .mem_ren   (collar_ren[CAL]),
    .mem_addr  (cal_bist_addr),
    .mem_din   (cal_bist_din),
    .done      (bist_done[CAL]),
    .fail      (bist_fail[CAL])
  );

  logic        delay_enable;
  logic        delay_write_enable;
  logic [7:0]  delay_addr;

  assign delay_enable       = dly_read || ahb_delay_enable;
  assign delay_write_enable = !dly_read && ahb_delay_enable && ahb_delay_write;
  assign delay_addr         = dly_read ? dly_addr : ahb_delay_addr;

  sram_256x32 u_delay_sram (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .sync_rst_n (sync_rst_n),
    .scan_en   (scan_en),
    .men       (delay_enable),
    .wen       (delay_write_enable),
    .ren       (!delay_write_enable),
    .addr      (delay_addr),
    .din       (ahb_delay_din),
    .rdata     (dly_rdata),
    .bist_en   (bist_en),
    .bist_men  (collar_men[DELAY]),
    .bist_wen  (collar_wen[DELAY]),
    .bist_ren  (collar_ren[DELAY]),
    .bist_addr (delay_bist_addr),
    .bist_din  (delay_bist_din)
  );

  mbist_collar #(
    .WORDS (256),
    .WIDTH (32)
  ) u_delay_collar (
    .clk       (lane_clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .bist_hold (bist_hold),
    .bist_cmd  (bist_cmd),
    .rdata     (dly_rdata),
    .mem_men   (collar_men[DELAY]),
    .mem_wen   (collar_wen[DELAY]),
    .mem_ren   (collar_ren[DELAY]),
    .mem_addr  (delay_bist_addr),
    .mem_din   (delay_bist_din),
    .done      (bist_done[DELAY]),
    .fail      (bist_fail[DELAY])
  );

  // -------------------------------------------------------------------------
  // Lane clock request
  // -------------------------------------------------------------------------

  // The macros and every lane register but request_delay run on the lane
  // clock, so the request covers each reason for one of them to change: a
  // reset or clear, a swap, the ready flag, hits in flight, a calibration
  // copy, an AHB access, clustering reads and the memory BIST.
  assign lane_request = !sync_rst_n || datapath_clear || swap || (enable != hit_ready) || transfer ||
                        any_in_flight || repeat_end || lost_pair || commit_pending || copy_busy ||
                        sram_req || ahb_state != AHB_IDLE || cluster_active || bist_hold;

  // -------------------------------------------------------------------------
  // Pipeline checks
  // -------------------------------------------------------------------------

  l1_alone : assert property (
    @(posedge clk) disable iff (!sync_rst_n)
    !(l1_valid && l2_valid)
  ) else $error("lane %0d: hits one cycle apart", LANE);

  bank_port_owned : assert property (
    @(posedge clk) disable iff (!sync_rst_n)
    !(|(bank_enable & cl_select))
  ) else $error("lane %0d: lane and clustering side on one bank", LANE);

  read_write_apart : assert property (
    @(posedge clk) disable iff (!sync_rst_n)
    !(bank_write && (early_read || normal_read))
  ) else $error("lane %0d: bank read and write in one cycle", LANE);

endmodule
