// ---------------------------------------------------------------------------
// cluster_timer.sv : block top, lanes, clustering band and control
// ---------------------------------------------------------------------------

module cluster_timer
  import ct_pkg::*;
#(
  parameter int NUM_ENGINES = 1
) (
  // hit lanes
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [39:0] hit0_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [39:0] hit1_data,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [39:0] hit2_data,
  input  logic        hit3_valid,
  output logic        hit3_ready,
  input  logic [39:0] hit3_data,

  // cluster output
  output logic        clu_valid,
  input  logic        clu_ready,
  output logic [63:0] clu_data,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // wrapper serial port
  input  logic        wsi,
  output logic        wso,
  input  logic        selectwir,
  input  logic        capturewr,
  input  logic        shiftwr,
  input  logic        updatewr,

  // scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  // clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        wrck,
  input  logic        wrstn
);

  localparam int E = NUM_ENGINES;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic core_sync_rst_n;
  logic fabric_rst_n;
  logic wrapper_rst_n;

  clock_mux u_core_clock_mux (
    .clk0   (clk_core),
    .clk1   (wrck),
    .select (test_mode),
    .clk    (core_clk)
  );

  clock_mux u_fabric_clock_mux (
    .clk0   (hclk),
    .clk1   (wrck),
    .select (test_mode),
    .clk    (fabric_clk)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Registers that drive SRAM pins see the reset only at clock edges, so a
  // reset that falls during a write cannot disturb the macro's hold window.
  // This synchronizer samples the core reset tree, not the port: the tree
  // stays low for two edges after any pulse that the asynchronous registers
  // take, so a pulse shorter than a clock period still reaches it.
  reset_sync #(
    .SYNC_ASSERT (1)
  ) u_core_sync_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  // The AHB system releases hresetn at a rising edge of hclk, and the test
  // access releases wrstn between wrck edges, so both are taken directly.
  // A synchronizer here would hold the port in reset for two more cycles,
  // and a transfer in the first cycle after the reset would be lost.
  assign fabric_rst_n  = hresetn;
  assign wrapper_rst_n = wrstn;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Configuration and status
  // -------------------------------------------------------------------------

  logic        cfg_run;
  logic        cfg_dir;
  logic [15:0] cfg_window_len;
  logic [15:0] cfg_window_limit;
  logic [7:0]  cfg_grace;
  logic [15:0] cfg_time_window;
  logic [12:0] cfg_seed_threshold;
  logic [15:0] cfg_pos_threshold;
  logic        commit_request;
  logic        commit_pending;
  logic        cal_valid;
  logic        cal_active_set;
  logic        cal_copy_start;
  logic        copy_busy;
  logic [31:0] window_count;

  // -------------------------------------------------------------------------
  // Memory BIST
  // -------------------------------------------------------------------------

  logic                  bist_mode;
  logic                  bist_start;
  logic                  bist_hold;
  logic                  bist_en;
  logic                  datapath_clear;
  logic [BIST_CMD_W-1:0] bist_cmd;
  logic [15:0]           bist_done;
  logic [15:0]           bist_fail;
  logic                  bist_running;

  // -------------------------------------------------------------------------
  // Lane signals
  // -------------------------------------------------------------------------

  logic [LANES-1:0]        lane_hit_valid;
  logic [LANES-1:0]        lane_hit_ready;
  logic [LANES*40-1:0]     lane_hit_data;

  logic                    lane_enable;
  logic                    write_bank;
  logic                    grace_active;
  logic [TIME_W-1:0]       boundary_time;
  logic                    boundary_valid;
  logic                    swap;
  logic                    window_start;

  logic [LANES*TIME_W-1:0] newest_time;
  logic [LANES-1:0]        newest_valid;
  logic [LANES-1:0]        old_bank_busy;
  logic [LANES-1:0]        lane_copy_busy;
  logic [LANES-1:0]        lane_idle;
  logic                    cluster_active;

  logic [LANES-1:0]        hit_accepted;
  logic [LANES-1:0]        repeat_end;
  logic [LANES-1:0]        lost_pair;

  logic [LANES-1:0]        cl_read;
  logic [LANES*6-1:0]      cl_addr;
  logic [LANES*64-1:0]     cl_rdata;
  logic [LANES*64-1:0]     lane_complete;
  logic [LANES*64-1:0]     lane_seedable;

  logic [LANES-1:0]        dly_read;
  logic [LANES*8-1:0]      dly_addr;
  logic [LANES*32-1:0]     dly_rdata;

  logic [LANES-1:0]        sram_req;
  logic                    sram_write;
  logic                    sram_select;
  logic [7:0]              sram_addr;
  logic [31:0]             sram_wdata;
  logic [LANES-1:0]        sram_ack;
  logic [LANES*32-1:0]     sram_rdata;

  logic [LANES*4-1:0]      collar_done;
  logic [LANES*4-1:0]      collar_fail;

  assign lane_hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign lane_hit_data  = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit0_ready     = lane_hit_ready[0];
  assign hit1_ready     = lane_hit_ready[1];
  assign hit2_ready     = lane_hit_ready[2];
  assign hit3_ready     = lane_hit_ready[3];

  assign lane_enable    = cfg_run & cal_valid & ~bist_hold;
  assign copy_busy      = |lane_copy_busy;
  assign bist_done      = collar_done;
  assign bist_fail      = collar_fail;

  // -------------------------------------------------------------------------
  // Hit lanes
  // -------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hit_lane #(
      .LANE (lane)
    ) u_hit_lane (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .sync_rst_n      (core_sync_rst_n),
      .scan_en         (scan_en),
      .datapath_clear  (datapath_clear),

      .hit_valid       (lane_hit_valid[lane]),
      .hit_ready       (lane_hit_ready[lane]),
      .hit_data        (lane_hit_data[lane*40 +: 40]),

      .enable          (lane_enable),
      .seed_threshold  (cfg_seed_threshold),
      .pos_threshold   (cfg_pos_threshold),

      .write_bank      (write_bank),
      .grace           (grace_active),
      .boundary_time   (boundary_time),
      .boundary_valid  (boundary_valid),
      .swap            (swap),
      .window_start    (window_start),
      .cal_active_set  (cal_active_set),
      .commit_pending  (commit_pending),
      .cal_copy_start  (cal_copy_start),
      .cluster_active  (cluster_active),

      .newest_time     (newest_time[lane*TIME_W +: TIME_W]),
      .newest_valid    (newest_valid[lane]),
      .old_bank_busy   (old_bank_busy[lane]),
      .copy_busy       (lane_copy_busy[lane]),
      .idle            (lane_idle[lane]),

      .hit_accepted    (hit_accepted[lane]),
      .repeat_end      (repeat_end[lane]),
      .lost_pair       (lost_pair[lane]),

      .cl_read         (cl_read[lane]),
      .cl_addr         (cl_addr[lane*6 +: 6]),
      .cl_rdata        (cl_rdata[lane*64 +: 64]),
      .complete        (lane_complete[lane*64 +: 64]),
      .seedable        (lane_seedable[lane*64 +: 64]),

      .dly_read        (dly_read[lane]),
      .dly_addr        (dly_addr[lane*8 +: 8]),
      .dly_rdata       (dly_rdata[lane*32 +: 32]),

      .sram_req        (sram_req[lane]),
      .sram_write      (sram_write),
      .sram_select     (sram_select),
      .sram_addr       (sram_addr),
      .sram_wdata      (sram_wdata),
      .sram_ack        (sram_ack[lane]),
      .sram_rdata      (sram_rdata[lane*32 +: 32]),

      .bist_hold       (bist_hold),
      .bist_en         (bist_en),
      .bist_cmd        (bist_cmd),
      .bist_done       (collar_done[lane*4 +: 4]),
      .bist_fail       (collar_fail[lane*4 +: 4])
    );
  end

  // -------------------------------------------------------------------------
  // Pixel-ordered bitmaps, index 16 r + c
  // -------------------------------------------------------------------------

  logic [PIXELS-1:0] complete;
  logic [PIXELS-1:0] seedable;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    localparam int ROW  = pixel / 16;
    localparam int COL  = pixel % 16;
    localparam int LANE = ROW % 4;
    localparam int WORD = 16 * (ROW / 4) + COL;
    assign complete[pixel] = lane_complete[LANE*64 + WORD];
    assign seedable[pixel] = lane_seedable[LANE*64 + WORD];
  end

  // -------------------------------------------------------------------------
  // Window control
  // -------------------------------------------------------------------------

  logic       cl_start;
  logic       cl_stop;
  logic       cl_done;
  logic [1:0] cl_window;
  logic       cl_dir;

  window_control u_window_control (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .bist_hold      (bist_hold),

    .run            (cfg_run),
    .window_len     (cfg_window_len),
    .window_limit   (cfg_window_limit),
    .grace_cycles   (cfg_grace),
    .time_window    (cfg_time_window),
    .dir            (cfg_dir),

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
    .grace          (grace_active),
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

  // -------------------------------------------------------------------------
  // Clustering band
  // -------------------------------------------------------------------------

  logic [E-1:0]        seed_valid;
  logic [E-1:0]        seed_ready;
  logic [7:0]          seed_pixel;
  logic [63:0]         seed_word;
  logic [E-1:0]        engine_busy;

  logic [E-1:0]        claim_valid;
  logic [E*8-1:0]      claim_pixel;
  logic [PIXELS-1:0]   used;
  logic [E:0]          prev_claim_valid;
  logic [(E+1)*8-1:0]  prev_claim_pixel;

  logic [E-1:0]        eng_req;
  logic [E*4-1:0]      eng_lanes;
  logic [E*4-1:0]      eng_read;
  logic [E*24-1:0]     eng_addr;
  logic [E-1:0]        eng_grant;

  logic [E-1:0]        eng_dly_read;
  logic [E*2-1:0]      eng_dly_lane;
  logic [E*8-1:0]      eng_dly_addr;

  logic                disp_req;
  logic [1:0]          disp_lane;
  logic [5:0]          disp_addr;
  logic                disp_grant;

  logic [E-1:0]        rec_valid;
  logic [E-1:0]        rec_ready;
  logic [E*64-1:0]     rec_data;
  logic [E-1:0]        zero_weight;
  logic                seed_dropped;
  logic                cluster_sent;

  // bank and delay reads come from a running search or a busy engine
  assign cluster_active = !cl_done || (|engine_busy);

  seed_dispatcher #(
    .NUM_ENGINES (E)
  ) u_seed_dispatcher (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .datapath_clear   (datapath_clear),
    .hold             (bist_hold),
    .dir              (cl_dir),

    .cl_start         (cl_start),
    .cl_stop          (cl_stop),
    .cl_done          (cl_done),

    .complete         (complete),
    .seedable         (seedable),

    .req              (disp_req),
    .req_lane         (disp_lane),
    .req_addr         (disp_addr),
    .grant            (disp_grant),
    .lane_rdata       (cl_rdata),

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

  bank_crossbar #(
    .NUM_ENGINES (E)
  ) u_bank_crossbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n),

    .eng_req      (eng_req),
    .eng_lanes    (eng_lanes),
    .eng_read     (eng_read),
    .eng_addr     (eng_addr),
    .eng_grant    (eng_grant),

    .disp_req     (disp_req),
    .disp_lane    (disp_lane),
    .disp_addr    (disp_addr),
    .disp_grant   (disp_grant),

    .cl_read      (cl_read),
    .cl_addr      (cl_addr),

    .eng_dly_read (eng_dly_read),
    .eng_dly_lane (eng_dly_lane),
    .eng_dly_addr (eng_dly_addr),
    .dly_read     (dly_read),
    .dly_addr     (dly_addr)
  );

  for (genvar engine = 0; engine < E; engine++) begin : g_engine
    cluster_engine #(
      .INDEX       (engine),
      .NUM_ENGINES (E)
    ) u_cluster_engine (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .datapath_clear   (datapath_clear),
      .dir              (cl_dir),
      .time_window      (cfg_time_window),
      .window           (cl_window),

      .seed_valid       (seed_valid[engine]),
      .seed_ready       (seed_ready[engine]),
      .seed_pixel       (seed_pixel),
      .seed_word        (seed_word),
      .busy             (engine_busy[engine]),

      .req              (eng_req[engine]),
      .req_lanes        (eng_lanes[engine*4 +: 4]),
      .req_read         (eng_read[engine*4 +: 4]),
      .req_addr         (eng_addr[engine*24 +: 24]),
      .grant            (eng_grant[engine]),
      .lane_rdata       (cl_rdata),

      .complete         (complete),
      .used             (used),
      .prev_claim_valid (prev_claim_valid),
      .prev_claim_pixel (prev_claim_pixel),
      .claim_valid      (claim_valid[engine]),
      .claim_pixel      (claim_pixel[engine*8 +: 8]),

      .dly_read         (eng_dly_read[engine]),
      .dly_lane         (eng_dly_lane[engine*2 +: 2]),
      .dly_addr         (eng_dly_addr[engine*8 +: 8]),
      .dly_rdata        (dly_rdata),

      .rec_valid        (rec_valid[engine]),
      .rec_ready        (rec_ready[engine]),
      .rec_data         (rec_data[engine*64 +: 64]),
      .zero_weight      (zero_weight[engine])
    );
  end

  cluster_output #(
    .NUM_ENGINES (E)
  ) u_cluster_output (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .hold           (bist_hold),

    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),

    .clu_valid      (clu_valid),
    .clu_ready      (clu_ready),
    .clu_data       (clu_data),

    .cluster_sent   (cluster_sent)
  );

  // -------------------------------------------------------------------------
  // AHB-Lite slave, bridge and registers
  // -------------------------------------------------------------------------

  logic        fab_req;
  logic        fab_write;
  logic [15:0] fab_addr;
  logic [31:0] fab_wdata;
  logic        fab_done;
  logic        fab_error;
  logic [31:0] fab_rdata;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  ahb_slave u_ahb_slave (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),

    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hrdata     (ahb_hrdata),
    .hresp      (ahb_hresp),

    .req        (fab_req),
    .req_write  (fab_write),
    .req_addr   (fab_addr),
    .req_wdata  (fab_wdata),
    .done       (fab_done),
    .error      (fab_error),
    .rdata      (fab_rdata)
  );

  ahb_bridge u_ahb_bridge (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),

    .fab_req      (fab_req),
    .fab_write    (fab_write),
    .fab_addr     (fab_addr),
    .fab_wdata    (fab_wdata),
    .fab_done     (fab_done),
    .fab_error    (fab_error),
    .fab_rdata    (fab_rdata),

    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

  control_registers #(
    .NUM_ENGINES (E)
  ) u_control_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),

    .req                (reg_req),
    .req_write          (reg_write),
    .req_addr           (reg_addr),
    .req_wdata          (reg_wdata),
    .done               (reg_done),
    .error              (reg_error),
    .rdata              (reg_rdata),

    .run                (cfg_run),
    .dir                (cfg_dir),
    .window_len         (cfg_window_len),
    .window_limit       (cfg_window_limit),
    .grace              (cfg_grace),
    .time_window        (cfg_time_window),
    .seed_threshold     (cfg_seed_threshold),
    .pos_threshold      (cfg_pos_threshold),
    .commit_request     (commit_request),

    .cal_valid          (cal_valid),
    .commit_pending     (commit_pending),
    .copy_busy          (copy_busy),
    .cal_active_set     (cal_active_set),
    .bist_hold          (bist_hold),
    .window_count_in    (window_count),

    .hit_accepted       (hit_accepted),
    .repeat_end         (repeat_end),
    .lost_pair          (lost_pair),
    .seed_dropped       (seed_dropped),
    .cluster_sent       (cluster_sent),
    .zero_weight        (zero_weight),

    .sram_req           (sram_req),
    .sram_write         (sram_write),
    .sram_select        (sram_select),
    .sram_addr          (sram_addr),
    .sram_wdata         (sram_wdata),
    .sram_ack           (sram_ack),
    .sram_rdata         (sram_rdata)
  );

  // -------------------------------------------------------------------------
  // Test wrapper and memory BIST
  // -------------------------------------------------------------------------

  test_wrapper u_test_wrapper (
    .wrck         (wrck),
    .rst_n        (wrapper_rst_n),
    .wsi          (wsi),
    .wso          (wso),
    .selectwir    (selectwir),
    .capturewr    (capturewr),
    .shiftwr      (shiftwr),
    .updatewr     (updatewr),

    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_running (bist_running)
  );

  // The controller drives A_BIST_EN, so it sees the core reset only at
  // clock edges, like every other register on the SRAM pins.
  mbist_controller u_mbist_controller (
    .clk            (core_clk),
    .rst_n          (core_sync_rst_n),
    .scan_en        (scan_en),

    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .lanes_idle     (lane_idle),
    .engines_busy   (|engine_busy),

    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .datapath_clear (datapath_clear),
    .bist_running   (bist_running)
  );

endmodule
