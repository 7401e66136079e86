// ---------------------------------------------------------------------------
// revision_tb.sv : ID register read at the AHB port, netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module revision_tb;

  localparam logic [15:0] ID         = 16'h0000;
  localparam int          WAIT_LIMIT = 200;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic wrck       = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic wrstn      = 1'b0;

  always #3.759 clk_core = ~clk_core;
  always #10    hclk     = ~hclk;
  always #25    wrck     = ~wrck;

  // -------------------------------------------------------------------------
  // Netlist
  // -------------------------------------------------------------------------

  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  wire        hit0_ready;
  wire        hit1_ready;
  wire        hit2_ready;
  wire        hit3_ready;
  wire        clu_valid;
  wire [63:0] clu_data;
  wire        wso;
  wire [7:0]  scan_out;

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
    .clu_ready     (1'b1),
    .clu_data      (clu_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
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
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .wrck          (wrck),
    .wrstn         (wrstn)
  );

  // -------------------------------------------------------------------------
  // AHB-Lite read
  // -------------------------------------------------------------------------

  // Single slave, so HREADY is the slave's own HREADYOUT. The bench drives
  // and samples at the falling edge of hclk, and gives up after WAIT_LIMIT
  // cycles without HREADYOUT.
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data,
                          output logic error, output bit answered, output int cycles);
    answered = 1'b0;
    cycles   = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge hclk);
      cycles++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      return;
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    cycles     = 1;
    while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge hclk);
      cycles++;
    end
    answered = (ahb_hreadyout === 1'b1);
    data     = ahb_hrdata;
    error    = ahb_hresp;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  logic [31:0] data;
  logic        error;
  bit          answered;
  int          cycles;

  initial begin
    repeat (4) @(posedge wrck);
    #10 wrstn = 1'b1;
    @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;

    // The core release reaches the fabric side within five hclk cycles.
    repeat (20) @(posedge hclk);

    ahb_read(ID, data, error, answered, cycles);
    if (answered) begin
      $display("ID_READ data=%h error=%b cycles=%0d", data, error, cycles);
    end else begin
      $display("ID_READ none after %0d hclk cycles", cycles);
    end
    $finish;
  end

endmodule
