// ---------------------------------------------------------------------------
// clustering_control.sv : window control and seed dispatcher, as in the top
// ---------------------------------------------------------------------------

module clustering_control
  import ct_pkg::*;
#(
  parameter int NUM_ENGINES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         datapath_clear,
  input  logic                         hold,
  input  logic                         dir,

  // window control
  input  logic                         run,
  input  logic [15:0]                  window_len,
  input  logic [15:0]                  window_limit,
  input  logic [7:0]                   grace_cycles,
  input  logic [15:0]                  time_window,
  input  logic                         commit_request,
  output logic                         commit_pending,
  output logic                         cal_valid,
  output logic                         cal_active_set,
  output logic                         cal_copy_start,
  input  logic                         copy_busy,
  input  logic [LANES*TIME_W-1:0]      newest_time,
  input  logic [LANES-1:0]             newest_valid,
  input  logic [LANES-1:0]             old_bank_busy,
  output logic                         write_bank,
  output logic                         grace,
  output logic [TIME_W-1:0]            boundary_time,
  output logic                         boundary_valid,
  output logic                         swap,
  output logic                         window_start,
  output logic                         cl_start,
  output logic                         cl_stop,
  output logic                         cl_done,
  output logic [1:0]                   cl_window,
  output logic [31:0]                  window_count,

  // dispatcher
  input  logic [PIXELS-1:0]            complete,
  input  logic [PIXELS-1:0]            seedable,
  output logic                         req,
  output logic [1:0]                   req_lane,
  output logic [5:0]                   req_addr,
  input  logic                         grant,
  input  logic [LANES*64-1:0]          lane_rdata,
  output logic [NUM_ENGINES-1:0]       seed_valid,
  input  logic [NUM_ENGINES-1:0]       seed_ready,
  output logic [7:0]                   seed_pixel,
  output logic [63:0]                  seed_word,
  input  logic [NUM_ENGINES-1:0]       engine_busy,
  input  logic [NUM_ENGINES-1:0]       claim_valid,
  input  logic [NUM_ENGINES*8-1:0]     claim_pixel,
  output logic [PIXELS-1:0]            used,
  output logic [NUM_ENGINES:0]         prev_claim_valid,
  output logic [(NUM_ENGINES+1)*8-1:0] prev_claim_pixel,
  output logic                         seed_dropped
);

  logic cl_dir;

  window_control u_window_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .bist_hold      (hold),
    .run            (run),
    .window_len     (window_len),
    .window_limit   (window_limit),
    .grace_cycles   (grace_cycles),
    .time_window    (time_window),
    .dir            (dir),
    .commit_request (commit_request),
    .commit_pending (commit_pending),
    .cal_valid      (cal_valid),
    .cal_active_set (cal_active_set),
    .cal_copy_start (cal_copy_start),
    .copy_busy      (copy_busy),
    .newest_time    (newest_time),
    .newest_valid   (newest_valid),
    .old_bank_busy  (old_bank_busy),
    .write_bank     (write_bank),
    .grace          (grace),
    .boundary_time  (boundary_time),
    .boundary_valid (boundary_valid),
    .swap           (swap),
    .window_start   (window_start),
    .cl_start       (cl_start),
    .cl_stop        (cl_stop),
    .cl_done        (cl_done),
    .cl_window      (cl_window),
    .cl_dir         (cl_dir),
    .window_count   (window_count)
  );

  seed_dispatcher #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_seed_dispatcher (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .datapath_clear   (datapath_clear),
    .hold             (hold),
    .dir              (cl_dir),
    .cl_start         (cl_start),
    .cl_stop          (cl_stop),
    .cl_done          (cl_done),
    .complete         (complete),
    .seedable         (seedable),
    .req              (req),
    .req_lane         (req_lane),
    .req_addr         (req_addr),
    .grant            (grant),
    .lane_rdata       (lane_rdata),
    .seed_valid       (seed_valid),
    .seed_ready       (seed_ready),
    .seed_pixel       (seed_pixel),
    .seed_word        (seed_word),
    .engine_busy      (engine_busy),
    .claim_valid      (claim_valid),
    .claim_pixel      (claim_pixel),
    .used             (used),
    .prev_claim_valid (prev_claim_valid),
    .prev_claim_pixel (prev_claim_pixel),
    .seed_dropped     (seed_dropped)
  );

endmodule
