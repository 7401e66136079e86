// ---------------------------------------------------------------------------
// xprop_tb.sv : control outputs known after reset, idle netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam int OUTPUTS = 8;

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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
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
  // Sampling
  // -------------------------------------------------------------------------

  // Every output is sampled at the falling edge of its own clock once its
  // reset has been released, which is the middle of its valid window.
  bit      checking = 1'b0;
  longint  samples [OUTPUTS];
  longint  unknown [OUTPUTS];
  realtime first   [OUTPUTS];
  string   names   [OUTPUTS] = '{"hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready",
                                 "clu_valid", "ahb_hreadyout", "ahb_hresp", "wso"};

  function automatic void sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      sample(0, hit0_ready);
      sample(1, hit1_ready);
      sample(2, hit2_ready);
      sample(3, hit3_ready);
      sample(4, clu_valid);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample(5, ahb_hreadyout);
      sample(6, ahb_hresp);
    end
  end

  always @(negedge wrck) begin
    if (checking) begin
      sample(7, wso);
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int core_cycles;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
      core_cycles = 3000;
    end
    foreach (samples[index]) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    // Every reset is held for four cycles of the slowest clock. hresetn is
    // released at a rising edge of hclk and wrstn between wrck edges.
    repeat (4) @(posedge wrck);
    #10 wrstn = 1'b1;
    @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge hclk);
    checking = 1'b1;
    $display("xprop_tb: resets released, checking from %0.3f ns", $realtime);

    repeat (core_cycles) @(posedge clk_core);
    checking = 1'b0;

    foreach (names[index]) begin
      $display("XPROP %s samples=%0d unknown=%0d first_unknown_ns=%0.3f",
               names[index], samples[index], unknown[index], unknown[index] ? first[index] : -1.0);
    end
    $finish;
  end

endmodule
