// ---------------------------------------------------------------------------
// cluster_engine.sv : cluster growth, delay lookup and time fit
// ---------------------------------------------------------------------------

module cluster_engine
  import ct_pkg::*;
#(
  parameter int INDEX       = 0,
  parameter int NUM_ENGINES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         datapath_clear,
  input  logic                         dir,
  input  logic [15:0]                  time_window,
  input  logic [1:0]                   window,

  // seed intake
  input  logic                         seed_valid,
  output logic                         seed_ready,
  input  logic [7:0]                   seed_pixel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                  seed_word,
  // verilator lint_on UNUSEDSIGNAL
  output logic                         busy,

  // bank reads through the crossbar
  output logic                         req,
  output logic [LANES-1:0]             req_lanes,
  output logic [LANES-1:0]             req_read,
  output logic [LANES*6-1:0]           req_addr,
  input  logic                         grant,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES*64-1:0]          lane_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // used bitmap and claims
  input  logic [PIXELS-1:0]            complete,
  input  logic [PIXELS-1:0]            used,
  input  logic [NUM_ENGINES:0]         prev_claim_valid,
  input  logic [(NUM_ENGINES+1)*8-1:0] prev_claim_pixel,
  output logic                         claim_valid,
  output logic [7:0]                   claim_pixel,

  // delay lookup
  output logic                         dly_read,
  output logic [1:0]                   dly_lane,
  output logic [7:0]                   dly_addr,
  input  logic [LANES*32-1:0]          dly_rdata,

  // cluster record
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic [63:0]                  rec_data,
  output logic                         zero_weight
);

  // -------------------------------------------------------------------------
  // Types and helpers
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    GROW_IDLE,
    GROW_REQUEST,
    GROW_READ,
    GROW_RETURN,
    GROW_COMPARE,
    GROW_SELECT,
    GROW_CLOSE
  } grow_state_t;

  typedef enum logic [1:0] {
    DIVIDE_FREE,
    DIVIDE_RESERVED,
    DIVIDE_RUN,
    DIVIDE_DONE
  } divide_state_t;

  typedef struct packed {
    logic [2:0]         enable;
    logic [LANES-1:0]   lanes;
    logic [LANES-1:0]   read;
    logic [LANES*6-1:0] addr;
  } step_request_t;

  // Candidate k of a step is row r - 1 + k in column c + d. A full list or
  // a column beyond the grid still takes a grant but reads nothing, so the
  // step keeps its G5 slot for the delay read of the current pixel.
  function automatic step_request_t step_request(
    input logic [7:0] pixel,
    input logic       direction,
    input logic       full
  );
    step_request_t result;
    logic [3:0]    row;
    logic [3:0]    column;
    logic          column_inside;
    logic [3:0]    candidate_row;

    row           = pixel[7:4];
    column        = pixel[3:0] + (direction ? 4'hf : 4'h1);
    column_inside = direction ? (pixel[3:0] != 4'd0) : (pixel[3:0] != 4'd15);
    result        = '0;
    result.enable = {row != 4'd15, 1'b1, row != 4'd0} & {3{column_inside & ~full}};

    // Lane fields are written at constant offsets. A write at a variable
    // offset becomes a part-select with a negative start in the flattened
    // Verilog, and the simulator returns the wrong bits for it.
    for (int k = 0; k < 3; k++) begin
      candidate_row = row + 4'(k) - 4'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (candidate_row[1:0] == 2'(lane)) begin
          result.lanes[lane]       = 1'b1;
          result.read[lane]        = result.enable[k];
          result.addr[lane*6 +: 6] = {candidate_row[3:2], column};
        end
      end
    end

    return result;
  endfunction

  function automatic logic [19:0] divide_step_remainder(
    input logic [19:0] remainder,
    input logic        numerator_bit,
    input logic [19:0] divisor
  );
    logic [20:0] partial;
    logic [19:0] trial;

    partial = {remainder, numerator_bit};
    trial   = partial[19:0] - divisor;
    return (partial >= {1'b0, divisor}) ? trial : partial[19:0];
  endfunction

  // -------------------------------------------------------------------------
  // Control state
  // -------------------------------------------------------------------------

  grow_state_t   grow_state;
  divide_state_t divide_state;

  logic          close_ready;
  logic          seed_take;
  logic          selecting;
  logic          selected_any;
  logic [2:0]    select;

  assign close_ready = (grow_state == GROW_CLOSE) && (divide_state == DIVIDE_FREE);
  assign seed_ready  = (grow_state == GROW_IDLE) || close_ready;
  assign seed_take   = seed_valid && seed_ready;
  assign selecting   = grow_state == GROW_SELECT;
  assign req         = grow_state == GROW_REQUEST;
  assign busy        = (grow_state != GROW_IDLE) && (grow_state != GROW_CLOSE);

  // every register of the engine, the grow and fit gates included
  logic engine_request;
  logic engine_clk;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_request),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_state <= GROW_IDLE;
    end else if (datapath_clear) begin
      grow_state <= GROW_IDLE;
    end else begin
      unique case (grow_state)
        GROW_IDLE: begin
          if (seed_take) begin
            grow_state <= GROW_REQUEST;
          end
        end
        GROW_REQUEST: begin
          if (grant) begin
            grow_state <= GROW_READ;
          end
        end
        GROW_READ: begin
          grow_state <= GROW_RETURN;
        end
        GROW_RETURN: begin
          grow_state <= GROW_COMPARE;
        end
        GROW_COMPARE: begin
          grow_state <= GROW_SELECT;
        end
        GROW_SELECT: begin
          grow_state <= selected_any ? GROW_REQUEST : GROW_CLOSE;
        end
        GROW_CLOSE: begin
          if (seed_take) begin
            grow_state <= GROW_REQUEST;
          end else if (close_ready) begin
            grow_state <= GROW_IDLE;
          end
        end
        default: begin
          grow_state <= GROW_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  logic grow_enable;
  logic grow_clk;
  logic fit_enable;
  logic fit_clk;
  logic [1:0] read_pending;
  logic       term_valid;
  logic       product_valid;

  assign grow_enable = seed_take || busy;
  assign fit_enable  = selecting || close_ready || (|read_pending) || term_valid ||
                       product_valid || (divide_state != DIVIDE_FREE);

  clock_gate u_grow_gate (
    .clk         (engine_clk),
    .enable      (grow_enable),
    .test_enable (scan_en),
    .gated_clk   (grow_clk)
  );

  clock_gate u_fit_gate (
    .clk         (engine_clk),
    .enable      (fit_enable),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // -------------------------------------------------------------------------
  // Current pixel and cluster totals
  // -------------------------------------------------------------------------

  // Growth registers have no reset. Every one is loaded at seed intake
  // before the step logic reads it.
  logic [3:0]         current_row;
  logic [3:0]         current_column;
  logic [TIME_W-1:0]  current_time;
  logic [12:0]        current_charge;
  logic [1:0]         current_bin;
  logic [3:0]         current_flags;
  logic [7:0]         seed_id;
  logic [TIME_W-1:0]  seed_time;
  logic [1:0]         cluster_window;
  logic [4:0]         cluster_size;
  logic [7:0]         last_pixel;
  logic [16:0]        charge_sum;
  logic [3:0]         flag_sum;
  logic               first_step;
  logic [2:0]         candidate_enable;
  step_request_t      seed_request;
  step_request_t      next_request;

  logic [7:0]         selected_pixel;
  logic [TIME_W-1:0]  selected_time;
  logic [12:0]        selected_charge;
  logic [1:0]         selected_bin;
  logic [3:0]         selected_flags;

  assign seed_request = step_request(seed_pixel, dir, 1'b0);
  assign next_request = step_request(selected_pixel, dir, cluster_size == 5'd15);

  always_ff @(posedge grow_clk) begin
    if (seed_take) begin
      current_row      <= seed_pixel[7:4];
      current_column   <= seed_pixel[3:0];
      current_time     <= seed_word[BW_TIME_LSB +: TIME_W];
      current_charge   <= seed_word[BW_Q_LSB +: 13];
      current_bin      <= seed_word[BW_BIN_LSB +: 2];
      current_flags    <= seed_word[BW_FLAG_LSB +: 4];
      seed_id          <= seed_pixel;
      seed_time        <= seed_word[BW_TIME_LSB +: TIME_W];
      cluster_window   <= window;
      cluster_size     <= 5'd1;
      last_pixel       <= seed_pixel;
      charge_sum       <= '0;
      flag_sum         <= '0;
      first_step       <= 1'b1;
      candidate_enable <= seed_request.enable;
      req_lanes        <= seed_request.lanes;
      req_read         <= seed_request.read;
      req_addr         <= seed_request.addr;
    end else if (selecting) begin
      charge_sum <= charge_sum + 17'(current_charge);
      flag_sum   <= flag_sum | current_flags;
      first_step <= 1'b0;
      if (selected_any) begin
        current_row      <= selected_pixel[7:4];
        current_column   <= selected_pixel[3:0];
        current_time     <= selected_time;
        current_charge   <= selected_charge;
        current_bin      <= selected_bin;
        current_flags    <= selected_flags;
        cluster_size     <= cluster_size + 5'd1;
        last_pixel       <= selected_pixel;
        candidate_enable <= next_request.enable;
        req_lanes        <= next_request.lanes;
        req_read         <= next_request.read;
        req_addr         <= next_request.addr;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Candidates
  // -------------------------------------------------------------------------

  logic [3:0]        next_column;
  logic [3:0]        candidate_row   [3];
  logic [7:0]        candidate_pixel [3];
  logic [63:0]       candidate_word  [3];

  assign next_column = current_column + (dir ? 4'hf : 4'h1);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      candidate_row[k]   = current_row + 4'(k) - 4'd1;
      candidate_pixel[k] = {candidate_row[k], next_column};
      candidate_word[k]  = lane_rdata[candidate_row[k][1:0]*64 +: 64];
    end
  end

  // G3 return from the lanes
  logic [TIME_W-1:0] candidate_time   [3];
  logic [12:0]       candidate_charge [3];
  logic [1:0]        candidate_bin    [3];
  logic [3:0]        candidate_flags  [3];

  always_ff @(posedge grow_clk) begin
    if (grow_state == GROW_RETURN) begin
      for (int k = 0; k < 3; k++) begin
        candidate_time[k]   <= candidate_word[k][BW_TIME_LSB +: TIME_W];
        candidate_charge[k] <= candidate_word[k][BW_Q_LSB +: 13];
        candidate_bin[k]    <= candidate_word[k][BW_BIN_LSB +: 2];
        candidate_flags[k]  <= candidate_word[k][BW_FLAG_LSB +: 4];
      end
    end
  end

  // -------------------------------------------------------------------------
  // G4 window compare and used check
  // -------------------------------------------------------------------------

  logic [TIME_W-1:0] distance       [3];
  logic [2:0]        inside_window;
  logic [15:0]       column_free;
  logic [2:0]        candidate_free;
  logic [2:0]        accepted;
  logic [2:0]        nearer;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      column_free[row] = complete[{4'(row), next_column}] & ~used[{4'(row), next_column}];
    end

    for (int k = 0; k < 3; k++) begin
      logic [TIME_W-1:0] forward;
      logic [TIME_W-1:0] backward;

      forward           = candidate_time[k] - current_time;
      backward          = current_time - candidate_time[k];
      distance[k]       = forward[TIME_W-1] ? backward : forward;
      inside_window[k]         = distance[k] <= {2'b00, time_window};
      candidate_free[k] = column_free[candidate_row[k]];
    end
  end

  // nearer: bit 0 row r-1 over row r, bit 1 row r-1 over r+1, bit 2 row r
  // over r+1. Ties go to the lower row.
  always_ff @(posedge grow_clk) begin
    if (grow_state == GROW_COMPARE) begin
      accepted  <= candidate_enable & candidate_free & inside_window;
      nearer[0] <= distance[0] <= distance[1];
      nearer[1] <= distance[0] <= distance[2];
      nearer[2] <= distance[1] <= distance[2];
    end
  end

  // -------------------------------------------------------------------------
  // G5 claim mask and next-pixel select
  // -------------------------------------------------------------------------

  logic [2:0] claimed;
  logic [2:0] available;

  always_comb begin
    claimed = '0;
    for (int k = 0; k < 3; k++) begin
      for (int slot = 0; slot <= NUM_ENGINES; slot++) begin
        if (slot != INDEX && prev_claim_valid[slot] &&
            prev_claim_pixel[slot*8 +: 8] == candidate_pixel[k]) begin
          claimed[k] = 1'b1;
        end
      end
    end
  end

  assign available    = accepted & ~claimed;
  assign select[0]    = available[0] & (~available[1] | nearer[0]) & (~available[2] | nearer[1]);
  assign select[1]    = available[1] & (~available[0] | ~nearer[0]) & (~available[2] | nearer[2]);
  assign select[2]    = available[2] & (~available[0] | ~nearer[1]) & (~available[1] | ~nearer[2]);
  assign selected_any = |available;

  always_comb begin
    selected_pixel  = '0;
    selected_time   = '0;
    selected_charge = '0;
    selected_bin    = '0;
    selected_flags  = '0;
    for (int k = 0; k < 3; k++) begin
      selected_pixel  |= candidate_pixel[k]  & {8{select[k]}};
      selected_time   |= candidate_time[k]   & {TIME_W{select[k]}};
      selected_charge |= candidate_charge[k] & {13{select[k]}};
      selected_bin    |= candidate_bin[k]    & {2{select[k]}};
      selected_flags  |= candidate_flags[k]  & {4{select[k]}};
    end
  end

  assign claim_valid = selecting && selected_any;
  assign claim_pixel = selected_pixel;

  // -------------------------------------------------------------------------
  // Delay read of the current pixel, G5
  // -------------------------------------------------------------------------

  assign dly_read = selecting;
  assign dly_lane = current_row[1:0];
  assign dly_addr = {current_row[3:2], current_column, current_bin};

  logic [TIME_W-1:0] read_offset;
  logic [1:0]        read_lane;
  logic              read_first;
  logic              read_last;

  always_ff @(posedge fit_clk) begin
    if (selecting) begin
      read_offset <= current_time - seed_time;
      read_lane   <= current_row[1:0];
      read_first  <= first_step;
      read_last   <= ~selected_any;
    end
  end

  // -------------------------------------------------------------------------
  // Fit sums
  // -------------------------------------------------------------------------

  logic [31:0]        delay_word;
  logic signed [18:0] term;
  logic [15:0]        term_weight;
  logic               term_first;
  logic               term_last;
  logic signed [26:0] product_low;
  logic signed [26:0] product_high;
  logic               product_first;
  logic               product_last;
  logic [19:0]        weight_sum;
  logic signed [38:0] weighted_sum;
  logic               sums_ready;
  logic               divide_load;

  assign delay_word = dly_rdata[read_lane*32 +: 32];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= '0;
      term_valid    <= 1'b0;
      product_valid <= 1'b0;
      sums_ready    <= 1'b0;
    end else if (datapath_clear) begin
      read_pending  <= '0;
      term_valid    <= 1'b0;
      product_valid <= 1'b0;
      sums_ready    <= 1'b0;
    end else begin
      read_pending  <= {read_pending[0], selecting};
      term_valid    <= read_pending[1];
      product_valid <= term_valid;
      if (product_valid && product_last) begin
        sums_ready <= 1'b1;
      end else if (divide_load) begin
        sums_ready <= 1'b0;
      end
    end
  end

  // The delay word arrives two cycles after the G5 read.
  always_ff @(posedge fit_clk) begin
    if (read_pending[1]) begin
      term        <= $signed({read_offset[TIME_W-1], read_offset}) - $signed({3'b000, delay_word[15:0]});
      term_weight <= delay_word[31:16];
      term_first  <= read_first;
      term_last   <= read_last;
    end

    if (term_valid) begin
      product_low   <= term * $signed({1'b0, term_weight[7:0]});
      product_high  <= term * $signed({1'b0, term_weight[15:8]});
      product_first <= term_first;
      product_last  <= term_last;
      weight_sum    <= (term_first ? 20'd0 : weight_sum) + 20'(term_weight);
    end

    if (product_valid) begin
      weighted_sum <= (product_first ? 39'sd0 : weighted_sum) + 39'(product_low) +
                      (39'(product_high) <<< 8);
    end
  end

  // -------------------------------------------------------------------------
  // Divider
  // -------------------------------------------------------------------------

  // The mean of the terms lies within their range, so the quotient magnitude
  // is below 2^18 and 18 radix-2 steps are enough. The first step runs in the
  // load cycle to keep the fit within 24 cycles of the last growth step.
  logic [37:0]       magnitude;
  logic [19:0]       divide_remainder;
  logic [17:0]       divide_shift;
  logic [19:0]       divisor;
  logic              quotient_negative;
  logic              weight_zero;
  logic [4:0]        divide_count;
  logic [19:0]       step_remainder_in;
  logic              step_bit_in;
  logic [19:0]       step_divisor_in;
  logic              step_quotient_bit;
  logic              record_store;

  assign magnitude         = weighted_sum[38] ? 38'(-weighted_sum) : 38'(weighted_sum);
  assign divide_load       = (divide_state == DIVIDE_RESERVED) && sums_ready;
  assign step_remainder_in = divide_load ? magnitude[37:18] : divide_remainder;
  assign step_bit_in       = divide_load ? magnitude[17] : divide_shift[17];
  assign step_divisor_in   = divide_load ? weight_sum : divisor;
  assign step_quotient_bit = {step_remainder_in, step_bit_in} >= {1'b0, step_divisor_in};
  assign record_store      = (divide_state == DIVIDE_DONE) && (!rec_valid || rec_ready);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_FREE;
    end else if (datapath_clear) begin
      divide_state <= DIVIDE_FREE;
    end else begin
      unique case (divide_state)
        DIVIDE_FREE: begin
          if (close_ready) begin
            divide_state <= DIVIDE_RESERVED;
          end
        end
        DIVIDE_RESERVED: begin
          if (divide_load) begin
            divide_state <= DIVIDE_RUN;
          end
        end
        DIVIDE_RUN: begin
          if (divide_count == 5'd0) begin
            divide_state <= DIVIDE_DONE;
          end
        end
        DIVIDE_DONE: begin
          if (record_store) begin
            divide_state <= DIVIDE_FREE;
          end
        end
        default: begin
          divide_state <= DIVIDE_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge fit_clk) begin
    if (divide_load || divide_state == DIVIDE_RUN) begin
      divide_remainder <= divide_step_remainder(step_remainder_in, step_bit_in, step_divisor_in);
    end

    if (divide_load) begin
      divide_shift      <= {magnitude[16:0], step_quotient_bit};
      divisor           <= weight_sum;
      quotient_negative <= weighted_sum[38];
      weight_zero       <= weight_sum == 20'd0;
      divide_count      <= 5'd16;
    end else if (divide_state == DIVIDE_RUN) begin
      divide_shift <= {divide_shift[16:0], step_quotient_bit};
      divide_count <= divide_count - 5'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Fit stage copy of the cluster fields
  // -------------------------------------------------------------------------

  logic [7:0]        fit_seed;
  logic [TIME_W-1:0] fit_seed_time;
  logic [7:0]        fit_last;
  logic [4:0]        fit_size;
  logic [16:0]       fit_charge;
  logic              fit_capped;
  logic [3:0]        fit_flags;
  logic [1:0]        fit_window;

  always_ff @(posedge fit_clk) begin
    if (close_ready) begin
      fit_seed      <= seed_id;
      fit_seed_time <= seed_time;
      fit_last      <= last_pixel;
      fit_size      <= cluster_size;
      fit_charge    <= charge_sum;
      fit_capped    <= cluster_size == 5'(MAX_PIXELS);
      fit_flags     <= flag_sum;
      fit_window    <= cluster_window;
    end
  end

  // -------------------------------------------------------------------------
  // Cluster record
  // -------------------------------------------------------------------------

  logic [TIME_W-1:0] fitted_time;

  always_comb begin
    if (weight_zero) begin
      fitted_time = fit_seed_time;
    end else if (quotient_negative) begin
      fitted_time = fit_seed_time - divide_shift;
    end else begin
      fitted_time = fit_seed_time + divide_shift;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (record_store) begin
      rec_data[CR_TIME_LSB +: TIME_W] <= fitted_time;
      rec_data[CR_SEED_LSB +: 8]      <= fit_seed;
      rec_data[CR_LAST_LSB +: 8]      <= fit_last;
      rec_data[CR_SIZE_LSB +: 5]      <= fit_size;
      rec_data[CR_Q_LSB +: 17]        <= fit_charge;
      rec_data[CR_ZERO_BIT]           <= weight_zero;
      rec_data[CR_CAP_BIT]            <= fit_capped;
      rec_data[CR_FLAG_LSB +: 4]      <= fit_flags;
      rec_data[CR_WIN_LSB +: 2]       <= fit_window;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      zero_weight <= 1'b0;
    end else if (datapath_clear) begin
      rec_valid   <= 1'b0;
      zero_weight <= 1'b0;
    end else begin
      zero_weight <= record_store && weight_zero;
      if (record_store) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Engine clock request
  // -------------------------------------------------------------------------

  // An idle engine leaves GROW_IDLE only on a seed, and the fit runs from
  // its own state bits until the record is taken.
  assign engine_request = datapath_clear || seed_valid || grow_state != GROW_IDLE || divide_state != DIVIDE_FREE ||
                          (|read_pending) || term_valid || product_valid || sums_ready || rec_valid || zero_weight;

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    assert (!grant || req)
      else $error("grant without a request");
    assert (!selecting || $countones(select) <= 1)
      else $error("more than one candidate selected");
    assert (!req || $countones(req_lanes) == 3)
      else $error("request does not reserve three lanes");
  end

endmodule
