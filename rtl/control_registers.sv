// ---------------------------------------------------------------------------
// control_registers.sv : register map, counters and AHB SRAM port
// ---------------------------------------------------------------------------

module control_registers
  import ct_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   req,
  input  logic                   req_write,
  // the slave refuses unaligned addresses
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]            req_wdata,
  output logic                   done,
  output logic                   error,
  output logic [31:0]            rdata,

  output logic                   run,
  output logic                   dir,
  output logic [15:0]            window_len,
  output logic [15:0]            window_limit,
  output logic [7:0]             grace,
  output logic [15:0]            time_window,
  output logic [12:0]            seed_threshold,
  output logic [15:0]            pos_threshold,
  output logic                   commit_request,

  input  logic                   cal_valid,
  input  logic                   commit_pending,
  input  logic                   copy_busy,
  input  logic                   cal_active_set,
  input  logic                   bist_hold,
  input  logic [31:0]            window_count_in,

  input  logic [LANES-1:0]       hit_accepted,
  input  logic [LANES-1:0]       repeat_end,
  input  logic [LANES-1:0]       lost_pair,
  input  logic                   seed_dropped,
  input  logic                   cluster_sent,
  input  logic [NUM_ENGINES-1:0] zero_weight,

  output logic [LANES-1:0]       sram_req,
  output logic                   sram_write,
  output logic                   sram_select,
  output logic [7:0]             sram_addr,
  output logic [31:0]            sram_wdata,
  input  logic [LANES-1:0]       sram_ack,
  input  logic [LANES*32-1:0]    sram_rdata
);

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  localparam logic [9:0] ID_WORD             = 10'h000;
  localparam logic [9:0] CTRL_WORD           = 10'h001;
  localparam logic [9:0] STATUS_WORD         = 10'h002;
  localparam logic [9:0] COMMIT_WORD         = 10'h003;
  localparam logic [9:0] WINDOW_LEN_WORD     = 10'h004;
  localparam logic [9:0] WINDOW_LIMIT_WORD   = 10'h005;
  localparam logic [9:0] GRACE_WORD          = 10'h006;
  localparam logic [9:0] TIME_WINDOW_WORD    = 10'h007;
  localparam logic [9:0] SEED_THRESHOLD_WORD = 10'h008;
  localparam logic [9:0] POS_THRESHOLD_WORD  = 10'h009;
  localparam logic [9:0] CLEAR_WORD          = 10'h00F;
  localparam logic [9:0] HIT_COUNT0_WORD     = 10'h010;
  localparam logic [9:0] HIT_COUNT1_WORD     = 10'h011;
  localparam logic [9:0] HIT_COUNT2_WORD     = 10'h012;
  localparam logic [9:0] HIT_COUNT3_WORD     = 10'h013;
  localparam logic [9:0] REPEAT_COUNT_WORD   = 10'h014;
  localparam logic [9:0] LOST_COUNT_WORD     = 10'h015;
  localparam logic [9:0] DROP_COUNT_WORD     = 10'h016;
  localparam logic [9:0] CLUSTER_COUNT_WORD  = 10'h017;
  localparam logic [9:0] ZERO_WEIGHT_WORD    = 10'h018;
  localparam logic [9:0] WINDOW_COUNT_WORD   = 10'h019;

  logic [9:0]  word;
  logic        register_region;
  logic        cal_region;
  logic        delay_region;
  logic        sram_region;
  logic        register_mapped;
  logic        register_write;
  logic [31:0] register_value;

  assign word            = req_addr[11:2];
  assign register_region = (req_addr[15:12] == 4'h0);
  assign cal_region      = (req_addr[15:12] == 4'h1) & ~req_addr[11];
  assign delay_region    = (req_addr[15:12] == 4'h2);
  assign sram_region     = cal_region | delay_region;
  assign register_write  = req & req_write & register_region;

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      dir            <= 1'b0;
      window_len     <= 16'd1024;
      window_limit   <= 16'd4096;
      grace          <= 8'd64;
      time_window    <= 16'd16;
      seed_threshold <= 13'd0;
      pos_threshold  <= 16'd64;
    end else if (register_write) begin
      case (word)
        CTRL_WORD: begin
          run <= req_wdata[0];
          dir <= req_wdata[1];
        end
        WINDOW_LEN_WORD:     window_len     <= req_wdata[15:0];
        WINDOW_LIMIT_WORD:   window_limit   <= req_wdata[15:0];
        GRACE_WORD:          grace          <= req_wdata[7:0];
        TIME_WINDOW_WORD:    time_window    <= req_wdata[15:0];
        SEED_THRESHOLD_WORD: seed_threshold <= req_wdata[12:0];
        POS_THRESHOLD_WORD:  pos_threshold  <= req_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else begin
      commit_request <= register_write & (word == COMMIT_WORD) & req_wdata[0] & ~bist_hold;
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  logic                                 clear;
  logic [LANES-1:0][31:0]               hit_count;
  logic [15:0]                          repeat_count;
  logic [15:0]                          lost_count;
  logic [15:0]                          drop_count;
  logic [31:0]                          cluster_count;
  logic [15:0]                          zero_weight_count;
  logic [$clog2(LANES+1)-1:0]           repeat_step;
  logic [$clog2(LANES+1)-1:0]           lost_step;
  logic [$clog2(NUM_ENGINES+1)-1:0]     zero_weight_step;
  logic                                 hit_count_clk;
  logic                                 event_count_clk;

  assign clear = register_write & (word == CLEAR_WORD);

  always_comb begin
    repeat_step      = '0;
    lost_step        = '0;
    zero_weight_step = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      repeat_step = repeat_step + repeat_end[lane];
      lost_step   = lost_step + lost_pair[lane];
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      zero_weight_step = zero_weight_step + zero_weight[engine];
    end
  end

  // The counter gates open on every register request rather than on the
  // decoded CLEAR write, because the request comes straight from core
  // registers and the decode from the held AHB word.
  clock_gate u_hit_count_gate (
    .clk         (clk),
    .enable      (req || (|hit_accepted)),
    .test_enable (scan_en),
    .gated_clk   (hit_count_clk)
  );

  clock_gate u_event_count_gate (
    .clk         (clk),
    .enable      (req || (|repeat_end) || (|lost_pair) || seed_dropped || cluster_sent || (|zero_weight)),
    .test_enable (scan_en),
    .gated_clk   (event_count_clk)
  );

  // An event in the cycle of a CLEAR write is not counted.
  always_ff @(posedge hit_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else if (clear) begin
      hit_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit_count[lane] <= hit_count[lane] + 32'(hit_accepted[lane]);
      end
    end
  end

  always_ff @(posedge event_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_count      <= '0;
      lost_count        <= '0;
      drop_count        <= '0;
      cluster_count     <= '0;
      zero_weight_count <= '0;
    end else if (clear) begin
      repeat_count      <= '0;
      lost_count        <= '0;
      drop_count        <= '0;
      cluster_count     <= '0;
      zero_weight_count <= '0;
    end else begin
      repeat_count      <= repeat_count + 16'(repeat_step);
      lost_count        <= lost_count + 16'(lost_step);
      drop_count        <= drop_count + 16'(seed_dropped);
      cluster_count     <= cluster_count + 32'(cluster_sent);
      zero_weight_count <= zero_weight_count + 16'(zero_weight_step);
    end
  end

  // -------------------------------------------------------------------------
  // Register read
  // -------------------------------------------------------------------------

  logic [7:0] revision;

  revision_field #(
    .REVISION (8'h04)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    register_mapped = 1'b1;
    register_value  = '0;
    case (word)
      ID_WORD:             register_value = {16'h5443, revision, 8'(NUM_ENGINES)};
      CTRL_WORD:           register_value = {30'd0, dir, run};
      STATUS_WORD:         register_value = {16'd0, window_count_in[7:0], 3'd0, bist_hold,
                                             cal_active_set, copy_busy, commit_pending, cal_valid};
      COMMIT_WORD:         register_value = '0;
      WINDOW_LEN_WORD:     register_value = {16'd0, window_len};
      WINDOW_LIMIT_WORD:   register_value = {16'd0, window_limit};
      GRACE_WORD:          register_value = {24'd0, grace};
      TIME_WINDOW_WORD:    register_value = {16'd0, time_window};
      SEED_THRESHOLD_WORD: register_value = {19'd0, seed_threshold};
      POS_THRESHOLD_WORD:  register_value = {16'd0, pos_threshold};
      CLEAR_WORD:          register_value = '0;
      HIT_COUNT0_WORD:     register_value = hit_count[0];
      HIT_COUNT1_WORD:     register_value = hit_count[1];
      HIT_COUNT2_WORD:     register_value = hit_count[2];
      HIT_COUNT3_WORD:     register_value = hit_count[3];
      REPEAT_COUNT_WORD:   register_value = {16'd0, repeat_count};
      LOST_COUNT_WORD:     register_value = {16'd0, lost_count};
      DROP_COUNT_WORD:     register_value = {16'd0, drop_count};
      CLUSTER_COUNT_WORD:  register_value = cluster_count;
      ZERO_WEIGHT_WORD:    register_value = {16'd0, zero_weight_count};
      WINDOW_COUNT_WORD:   register_value = window_count_in;
      default:             register_mapped = 1'b0;
    endcase
  end

  // -------------------------------------------------------------------------
  // SRAM port
  // -------------------------------------------------------------------------

  logic       sram_start;
  logic       sram_refused;
  logic       sram_waiting;
  logic [1:0] sram_lane;
  logic       sram_answered;

  assign sram_start    = req & sram_region & ~bist_hold;
  assign sram_refused  = (req & sram_region & bist_hold) | (sram_waiting & bist_hold);
  assign sram_answered = |(sram_req & sram_ack);

  // access word, no reset, stable until the acknowledge
  always_ff @(posedge clk) begin
    if (sram_start) begin
      sram_write  <= req_write;
      sram_select <= delay_region;
      sram_addr   <= delay_region ? req_addr[9:2] : {1'b0, req_addr[8:2]};
      sram_wdata  <= req_wdata;
      sram_lane   <= delay_region ? req_addr[11:10] : req_addr[10:9];
    end
  end

  // A calibration access waits for every copy to end before it is raised.
  // Once raised, the request is held until the lane acknowledges, even when
  // a copy or the BIST hold starts meanwhile, as the lane may already be
  // serving it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_waiting <= 1'b0;
      sram_req     <= '0;
    end else begin
      if (sram_start) begin
        sram_waiting <= 1'b1;
      end else if (sram_waiting & (bist_hold | sram_select | ~copy_busy)) begin
        sram_waiting <= 1'b0;
      end

      if (sram_waiting & ~bist_hold & (sram_select | ~copy_busy)) begin
        sram_req <= LANES'(1) << sram_lane;
      end else if (sram_answered) begin
        sram_req <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Answer
  // -------------------------------------------------------------------------

  logic [31:0] lane_rdata;

  assign lane_rdata = sram_rdata[sram_lane*32 +: 32];

  always_comb begin
    done  = 1'b0;
    error = 1'b0;
    rdata = lane_rdata;
    if (req & ~sram_region) begin
      done  = 1'b1;
      error = ~(register_region & register_mapped);
      rdata = register_value;
    end else if (sram_refused) begin
      done  = 1'b1;
      error = 1'b1;
    end else if (sram_answered) begin
      done  = 1'b1;
    end
  end

endmodule
