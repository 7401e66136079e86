// ---------------------------------------------------------------------------
// window_control.sv : event windows, bank swap and calibration set swap
// ---------------------------------------------------------------------------

module window_control
  import ct_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     datapath_clear,
  input  logic                     bist_hold,

  // configuration
  input  logic                     run,
  input  logic [15:0]              window_len,
  input  logic [15:0]              window_limit,
  input  logic [7:0]               grace_cycles,
  input  logic [15:0]              time_window,
  input  logic                     dir,

  // calibration set
  input  logic                     commit_request,
  output logic                     commit_pending,
  output logic                     cal_valid,
  output logic                     cal_active_set,
  output logic                     cal_copy_start,
  input  logic                     copy_busy,

  // lanes
  input  logic [LANES*TIME_W-1:0]  newest_time,
  input  logic [LANES-1:0]         newest_valid,
  input  logic [LANES-1:0]         old_bank_busy,
  output logic                     write_bank,
  output logic                     grace,
  output logic [TIME_W-1:0]        boundary_time,
  output logic                     boundary_valid,
  output logic                     swap,
  output logic                     window_start,

  // clustering side
  output logic                     cl_start,
  output logic                     cl_stop,
  input  logic                     cl_done,
  output logic [1:0]               cl_window,
  output logic                     cl_dir,

  output logic [31:0]              window_count
);

  // -------------------------------------------------------------------------
  // Window timer
  // -------------------------------------------------------------------------

  logic [15:0] timer;
  logic        length_reached;
  logic        limit_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (datapath_clear || swap) begin
      timer <= '0;
    end else if (run && timer != 16'hFFFF) begin
      timer <= timer + 16'd1;
    end
  end

  assign length_reached = timer >= window_len;
  assign limit_reached  = timer >= window_limit;

  // -------------------------------------------------------------------------
  // Clustering side of the old bank
  // -------------------------------------------------------------------------

  // The old bank is owned by the lanes from the swap until cl_start, and by
  // the clustering side from cl_start until cl_done. cl_done still shows the
  // previous bank in the cycle of cl_start, so it is ignored there. The
  // direction is held for the whole bank, because the dispatcher's scan and
  // the engines' claims both rest on one order.
  logic cluster_pending;
  logic cluster_running;
  logic cluster_finished;
  logic start_clustering;

  assign cluster_finished = !cluster_pending && !cluster_running;
  assign start_clustering = cluster_pending && !grace && !(|old_bank_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_pending <= 1'b0;
      cluster_running <= 1'b0;
      cl_start        <= 1'b0;
      cl_window       <= '0;
      cl_dir          <= 1'b0;
    end else if (datapath_clear) begin
      cluster_pending <= 1'b0;
      cluster_running <= 1'b0;
      cl_start        <= 1'b0;
    end else begin
      cl_start <= start_clustering;
      if (swap) begin
        cluster_pending <= 1'b1;
      end else if (start_clustering) begin
        cluster_pending <= 1'b0;
        cluster_running <= 1'b1;
        cl_window       <= window_count[1:0];
        cl_dir          <= dir;
      end else if (cluster_running && cl_done && !cl_start) begin
        cluster_running <= 1'b0;
      end
    end
  end

  assign cl_stop = limit_reached;

  // -------------------------------------------------------------------------
  // Bank swap
  // -------------------------------------------------------------------------

  assign swap = cluster_finished && (length_reached || limit_reached) && !datapath_clear;

  // Window registers change only at a swap, in the cycle after it and in the
  // grace period that it starts.
  logic swap_last;
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (swap || swap_last || grace || datapath_clear),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank   <= 1'b0;
      window_count <= '0;
    end else if (datapath_clear) begin
      write_bank   <= 1'b0;
    end else if (swap) begin
      write_bank   <= !write_bank;
      window_count <= window_count + 32'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Boundary time
  // -------------------------------------------------------------------------

  // latest of two lanes by signed modular difference
  function automatic logic [TIME_W:0] later(input logic [TIME_W:0] first,
                                            input logic [TIME_W:0] second);
    logic [TIME_W-1:0] step;
    step = second[TIME_W-1:0] - first[TIME_W-1:0];
    if (!first[TIME_W]) begin
      return second;
    end else if (second[TIME_W] && !step[TIME_W-1] && step != '0) begin
      return second;
    end else begin
      return first;
    end
  endfunction

  logic [TIME_W:0] latest_low;
  logic [TIME_W:0] latest_high;
  logic [TIME_W:0] latest;

  assign latest_low  = later({newest_valid[0], newest_time[0*TIME_W +: TIME_W]},
                             {newest_valid[1], newest_time[1*TIME_W +: TIME_W]});
  assign latest_high = later({newest_valid[2], newest_time[2*TIME_W +: TIME_W]},
                             {newest_valid[3], newest_time[3*TIME_W +: TIME_W]});
  assign latest      = later(latest_low, latest_high);

  // A track started before the swap ends within 15 time windows of its
  // seed, so the boundary lies 16 windows after the latest hit.
  logic [TIME_W-1:0] track_span;

  assign track_span = TIME_W'({time_window, 4'b0000});

  // The hit in L1 in the cycle of the swap still takes the old bank by
  // arrival, and reaches the lanes' newest time one cycle later, so the
  // boundary is taken one cycle after the swap. A grace hit compares its
  // time with it in L2, which is no earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_last <= 1'b0;
    end else begin
      swap_last <= swap;
    end
  end

  assign window_start = swap_last;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_time <= '0;
    end else if (datapath_clear) begin
      boundary_time <= '0;
    end else if (swap_last && latest[TIME_W]) begin
      boundary_time <= latest[TIME_W-1:0] + track_span + 1'b1;
    end
  end

  // A window with no hit in any lane holds no track, so no grace hit
  // belongs to it. The lanes then send every grace hit to the new bank.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_valid <= 1'b0;
    end else if (datapath_clear) begin
      boundary_valid <= 1'b0;
    end else if (swap_last) begin
      boundary_valid <= latest[TIME_W];
    end
  end

  // -------------------------------------------------------------------------
  // Grace period
  // -------------------------------------------------------------------------

  logic [7:0] grace_left;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      grace_left <= '0;
    end else if (datapath_clear) begin
      grace_left <= '0;
    end else if (swap) begin
      grace_left <= grace_cycles;
    end else if (grace_left != '0) begin
      grace_left <= grace_left - 8'd1;
    end
  end

  assign grace = grace_left != '0;

  // -------------------------------------------------------------------------
  // Calibration set
  // -------------------------------------------------------------------------

  // A commit that meets a running copy stays pending, so a set never becomes
  // active before its copy into the shadow set has ended. The memory BIST
  // owns the calibration macros from its drain on, so a commit still pending
  // then starts no copy and is cleared at the exit.
  assign cal_copy_start = commit_pending && !copy_busy && (swap || !run) && !datapath_clear && !bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      cal_valid      <= 1'b0;
      cal_active_set <= 1'b0;
    end else if (datapath_clear) begin
      commit_pending <= 1'b0;
      cal_valid      <= 1'b0;
    end else begin
      if (commit_request) begin
        commit_pending <= 1'b1;
      end else if (cal_copy_start) begin
        commit_pending <= 1'b0;
      end
      if (cal_copy_start) begin
        cal_valid      <= 1'b1;
        cal_active_set <= !cal_active_set;
      end
    end
  end

endmodule
