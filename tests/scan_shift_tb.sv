// ---------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic              wrck = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        hit0_ready;
  wire        hit1_ready;
  wire        hit2_ready;
  wire        hit3_ready;
  wire        clu_valid;
  wire [63:0] clu_data;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        wso;

  cluster_timer dut (
    .hit0_valid    (1'b0),
    .hit0_ready    (hit0_ready),
    .hit0_data     (40'd0),
    .hit1_valid    (1'b0),
    .hit1_ready    (hit1_ready),
    .hit1_data     (40'd0),
    .hit2_valid    (1'b0),
    .hit2_ready    (hit2_ready),
    .hit2_data     (40'd0),
    .hit3_valid    (1'b0),
    .hit3_ready    (hit3_ready),
    .hit3_data     (40'd0),
    .clu_valid     (clu_valid),
    .clu_ready     (1'b0),
    .clu_data      (clu_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .wrck          (wrck),
    .wrstn         (1'b1)
  );

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // Each chain takes its own 16-bit LFSR sequence, changed at the falling
  // edge of wrck. scan_out is sampled 1 ns before each rising edge, so a
  // chain of N flops returns the bit applied N edges earlier.
  int          cycles;
  int          trace;
  string       trace_path;
  logic [15:0] lfsr [CHAINS];

  always #25 wrck = ~wrck;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "scan_shift_tb: +trace=FILE is required");
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_path);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge wrck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                       lfsr[chain][15:1]};
      end
      #24;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end

    $fclose(trace);
    $display("scan_shift_tb: %0d shift cycles written to %s", cycles, trace_path);
    $finish;
  end

endmodule
