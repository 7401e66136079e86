// ---------------------------------------------------------------------------
// seed_dispatcher.sv : seed search, used bitmap and seed prefetch
// ---------------------------------------------------------------------------

module seed_dispatcher
  import ct_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         datapath_clear,
  input  logic                         hold,
  input  logic                         dir,

  // window control
  input  logic                         cl_start,
  input  logic                         cl_stop,
  output logic                         cl_done,

  // bitmaps of the clustered bank
  input  logic [PIXELS-1:0]            complete,
  input  logic [PIXELS-1:0]            seedable,

  // seed word reads through the crossbar
  output logic                         req,
  output logic [1:0]                   req_lane,
  output logic [5:0]                   req_addr,
  input  logic                         grant,
  input  logic [LANES*64-1:0]          lane_rdata,

  // seeds to the engines
  output logic [NUM_ENGINES-1:0]       seed_valid,
  input  logic [NUM_ENGINES-1:0]       seed_ready,
  output logic [7:0]                   seed_pixel,
  output logic [63:0]                  seed_word,
  input  logic [NUM_ENGINES-1:0]       engine_busy,

  // claims
  input  logic [NUM_ENGINES-1:0]       claim_valid,
  input  logic [NUM_ENGINES*8-1:0]     claim_pixel,
  output logic [PIXELS-1:0]            used,
  output logic [NUM_ENGINES:0]         prev_claim_valid,
  output logic [(NUM_ENGINES+1)*8-1:0] prev_claim_pixel,

  output logic                         seed_dropped
);

  // -------------------------------------------------------------------------
  // Control state
  // -------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SEARCH_DONE,
    SEARCH_RUN,
    SEARCH_STOP,
    SEARCH_DROP
  } search_state_t;

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_READ,
    SLOT_WAIT,
    SLOT_CAPTURE,
    SLOT_FULL
  } slot_state_t;

  search_state_t search_state;
  slot_state_t   slot_state;
  logic          second_pass;
  logic          any_busy;

  assign any_busy = |engine_busy;
  assign cl_done  = search_state == SEARCH_DONE;

  // -------------------------------------------------------------------------
  // Dispatcher clock
  // -------------------------------------------------------------------------

  // The dispatcher clock runs for two cycles after the last request, so that
  // the search stages, the claim history and the drop flag settle.
  logic       dispatcher_request;
  logic [1:0] request_delay;
  logic       dispatcher_clk;

  assign dispatcher_request = datapath_clear || cl_start || search_state != SEARCH_DONE || any_busy ||
                              slot_state != SLOT_EMPTY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[0], dispatcher_request};
    end
  end

  clock_gate u_dispatcher_gate (
    .clk         (clk),
    .enable      (dispatcher_request || (|request_delay)),
    .test_enable (scan_en),
    .gated_clk   (dispatcher_clk)
  );

  // -------------------------------------------------------------------------
  // Search stage A: seed test and first row of each column
  // -------------------------------------------------------------------------

  // A pixel starts a track when none of its three predecessors in column
  // c - d is complete. The first column in search order has none.
  logic [PIXELS-1:0] start_forward;
  logic [PIXELS-1:0] start_backward;
  logic [PIXELS-1:0] candidate;
  logic [15:0]       group_hits [16];

  for (genvar row = 0; row < 16; row++) begin : g_row
    for (genvar column = 0; column < 16; column++) begin : g_column
      localparam int PIXEL = 16 * row + column;

      if (column == 0) begin : g_forward_edge
        assign start_forward[PIXEL] = 1'b1;
      end else begin : g_forward
        assign start_forward[PIXEL] = ~(((row > 0)  ? complete[PIXEL - 17] : 1'b0) |
                                        complete[PIXEL - 1] |
                                        ((row < 15) ? complete[PIXEL + 15] : 1'b0));
      end

      if (column == 15) begin : g_backward_edge
        assign start_backward[PIXEL] = 1'b1;
      end else begin : g_backward
        assign start_backward[PIXEL] = ~(((row > 0)  ? complete[PIXEL - 15] : 1'b0) |
                                         complete[PIXEL + 1] |
                                         ((row < 15) ? complete[PIXEL + 17] : 1'b0));
      end

      assign candidate[PIXEL] = seedable[PIXEL] & ~used[PIXEL] &
                                (second_pass | (dir ? start_backward[PIXEL] : start_forward[PIXEL]));
    end
  end

  // group g is the g-th column in search order, bit r its row r
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      for (int row = 0; row < 16; row++) begin
        group_hits[group][row] = dir ? candidate[16 * row + 15 - group] : candidate[16 * row + group];
      end
    end
  end

  logic        stage_a_valid;
  logic        stage_a_pass;
  logic [15:0] group_found;
  logic [3:0]  group_row [16];
  logic [3:0]  group_first_row [16];
  logic        search_active;
  logic        search_clk;

  assign search_active = (search_state != SEARCH_DONE) && !cl_start;

  // The search registers follow the bitmaps only while a search runs. Their
  // values are read only behind stage_a_valid and stage_b_valid, which are
  // set from search_active in the same cycles.
  clock_gate u_search_gate (
    .clk         (dispatcher_clk),
    .enable      (search_active || datapath_clear),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge dispatcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_a_pass  <= 1'b0;
    end else if (datapath_clear) begin
      stage_a_valid <= 1'b0;
      stage_a_pass  <= 1'b0;
    end else begin
      stage_a_valid <= search_active;
      stage_a_pass  <= second_pass;
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_found <= '0;
    end else if (datapath_clear) begin
      group_found <= '0;
    end else begin
      for (int group = 0; group < 16; group++) begin
        group_found[group] <= |group_hits[group];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_first_row[group] = '0;
      for (int row = 15; row >= 0; row--) begin
        if (group_hits[group][row]) begin
          group_first_row[group] = 4'(row);
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    group_row <= group_first_row;
  end

  // -------------------------------------------------------------------------
  // Search stage B: first column in search order
  // -------------------------------------------------------------------------

  logic       stage_b_valid;
  logic       stage_b_pass;
  logic       stage_b_found;
  logic [7:0] stage_b_pixel;
  logic [7:0] first_pixel;

  always_comb begin
    first_pixel = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_found[group]) begin
        first_pixel = {group_row[group], dir ? 4'(15 - group) : 4'(group)};
      end
    end
  end

  always_ff @(posedge dispatcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
      stage_b_pass  <= 1'b0;
      stage_b_found <= 1'b0;
    end else if (datapath_clear) begin
      stage_b_valid <= 1'b0;
      stage_b_pass  <= 1'b0;
      stage_b_found <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid && search_active;
      stage_b_pass  <= stage_a_pass;
      stage_b_found <= |group_found;
    end
  end

  always_ff @(posedge search_clk) begin
    stage_b_pixel <= first_pixel;
  end

  // -------------------------------------------------------------------------
  // Claim check
  // -------------------------------------------------------------------------

  // The search works on a used bitmap two cycles old. Used bits only ever
  // get set, so a stale "none" is still true, and a stale find is checked
  // here against the current bitmap. An engine never claims a first-pass
  // seed in the same cycle, because every grown pixel has a complete
  // predecessor, and second-pass seeds are claimed only while no engine
  // grows. The assertion at the end holds this.
  logic result_current;
  logic available;
  logic seed_claim;
  logic drop_mark;
  logic pass_exhausted;
  logic slot_drop;
  logic seed_take;

  assign result_current = stage_b_valid && (stage_b_pass == second_pass) && !hold && !cl_start;
  assign available      = result_current && stage_b_found && !used[stage_b_pixel];
  assign pass_exhausted = result_current && !stage_b_found;

  // A second-pass seed can be reached by a growing track, so it is claimed
  // only while every engine is idle.
  assign seed_claim = (search_state == SEARCH_RUN) && !cl_stop && available &&
                      (slot_state == SLOT_EMPTY) && (!second_pass || !any_busy);
  assign drop_mark  = (search_state == SEARCH_DROP) && available;
  assign slot_drop  = (search_state == SEARCH_RUN) && cl_stop && !cl_start && (slot_state != SLOT_EMPTY);

  always_ff @(posedge dispatcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_DONE;
      second_pass  <= 1'b0;
    end else if (datapath_clear) begin
      search_state <= SEARCH_DONE;
      second_pass  <= 1'b0;
    end else if (cl_start) begin
      search_state <= SEARCH_RUN;
      second_pass  <= 1'b0;
    end else if (!hold) begin
      unique case (search_state)
        SEARCH_DONE: begin
        end
        SEARCH_RUN: begin
          if (cl_stop) begin
            search_state <= SEARCH_STOP;
            second_pass  <= 1'b1;
          end else if (pass_exhausted && !second_pass) begin
            second_pass <= 1'b1;
          end else if (pass_exhausted && !any_busy && slot_state == SLOT_EMPTY) begin
            search_state <= SEARCH_DONE;
          end
        end
        SEARCH_STOP: begin
          if (!any_busy) begin
            search_state <= SEARCH_DROP;
          end
        end
        SEARCH_DROP: begin
          if (pass_exhausted) begin
            search_state <= SEARCH_DONE;
          end
        end
        default: begin
          search_state <= SEARCH_DONE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Used bitmap and claim history
  // -------------------------------------------------------------------------

  logic [PIXELS-1:0] claim_mask;
  logic              used_clk;

  always_comb begin
    claim_mask = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (claim_valid[engine]) begin
        claim_mask[claim_pixel[engine*8 +: 8]] = 1'b1;
      end
    end
    if (seed_claim || drop_mark) begin
      claim_mask[stage_b_pixel] = 1'b1;
    end
  end

  // Claims come only from a running search or a busy engine.
  clock_gate u_used_gate (
    .clk         (dispatcher_clk),
    .enable      (datapath_clear || cl_start || search_state != SEARCH_DONE || any_busy),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (datapath_clear || cl_start) begin
      used <= '0;
    end else begin
      used <= used | claim_mask;
    end
  end

  always_ff @(posedge dispatcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_claim_valid <= '0;
      prev_claim_pixel <= '0;
      seed_dropped     <= 1'b0;
    end else if (datapath_clear) begin
      prev_claim_valid <= '0;
      prev_claim_pixel <= '0;
      seed_dropped     <= 1'b0;
    end else begin
      prev_claim_valid <= {seed_claim, claim_valid};
      prev_claim_pixel <= {stage_b_pixel, claim_pixel};
      seed_dropped     <= drop_mark || slot_drop;
    end
  end

  // -------------------------------------------------------------------------
  // Seed slot: prefetch and hand-off
  // -------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0] target;
  logic                   hand_off;

  always_comb begin
    logic taken;

    taken  = 1'b0;
    target = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (!taken && seed_ready[engine]) begin
        target[engine] = 1'b1;
        taken          = 1'b1;
      end
    end
  end

  // The hand-off does not look at the pass. A second-pass seed already
  // waited for every engine to be idle at its claim, and no engine starts
  // between the claim and this hand-off.
  assign hand_off   = (search_state == SEARCH_RUN) && (slot_state == SLOT_FULL) && !hold &&
                      !cl_stop && !cl_start;
  assign seed_valid = target & {NUM_ENGINES{hand_off}};
  assign seed_take  = |(seed_valid & seed_ready);

  assign req      = (search_state == SEARCH_RUN) && (slot_state == SLOT_READ) && !hold;
  assign req_lane = seed_pixel[5:4];
  assign req_addr = {seed_pixel[7:6], seed_pixel[3:0]};

  always_ff @(posedge dispatcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= SLOT_EMPTY;
    end else if (datapath_clear || cl_start || slot_drop) begin
      slot_state <= SLOT_EMPTY;
    end else begin
      unique case (slot_state)
        SLOT_EMPTY: begin
          if (seed_claim) begin
            slot_state <= SLOT_READ;
          end
        end
        SLOT_READ: begin
          if (req && grant) begin
            slot_state <= SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          slot_state <= SLOT_CAPTURE;
        end
        SLOT_CAPTURE: begin
          slot_state <= SLOT_FULL;
        end
        SLOT_FULL: begin
          if (seed_take) begin
            slot_state <= SLOT_EMPTY;
          end
        end
        default: begin
          slot_state <= SLOT_EMPTY;
        end
      endcase
    end
  end

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (dispatcher_clk),
    .enable      ((search_state == SEARCH_RUN && slot_state == SLOT_EMPTY) || slot_state == SLOT_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // The bank word is on lane_rdata two cycles after the granted read.
  always_ff @(posedge slot_clk) begin
    if (seed_claim) begin
      seed_pixel <= stage_b_pixel;
    end
    if (slot_state == SLOT_CAPTURE) begin
      seed_word <= lane_rdata[seed_pixel[5:4]*64 +: 64];
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  logic claim_on_used;
  logic claim_together;
  logic claim_on_seed;

  always_comb begin
    claim_on_used  = 1'b0;
    claim_together = 1'b0;
    claim_on_seed  = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (claim_valid[engine] && used[claim_pixel[engine*8 +: 8]]) begin
        claim_on_used = 1'b1;
      end
      if (claim_valid[engine] && seed_claim && claim_pixel[engine*8 +: 8] == stage_b_pixel) begin
        claim_on_seed = 1'b1;
      end
      for (int other = engine + 1; other < NUM_ENGINES; other++) begin
        if (claim_valid[engine] && claim_valid[other]) begin
          claim_together = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (cl_start || datapath_clear || !claim_on_used)
      else $error("used bit set twice");
    assert (!claim_together)
      else $error("two engines claim in one cycle");
    assert (!claim_on_seed)
      else $error("engine and dispatcher claim one pixel in one cycle");
    assert ($countones(seed_valid) <= 1)
      else $error("seed offered to two engines");
  end

endmodule
