// ---------------------------------------------------------------------------
// mbist_tb.sv : memory BIST through the wrapper port, netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

  localparam int          DR_BITS     = 33;
  localparam logic [2:0]  WIR_MBIST   = 3'b001;
  localparam logic [15:0] STATUS      = 16'h0008;
  localparam int          BIST_ACTIVE = 4;
  localparam int          POLL_LIMIT  = 100;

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

  logic        selectwir = 1'b0;
  logic        capturewr = 1'b0;
  logic        shiftwr   = 1'b0;
  logic        updatewr  = 1'b0;
  logic        wsi       = 1'b0;
  wire         wso;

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
    .wsi           (wsi),
    .wso           (wso),
    .selectwir     (selectwir),
    .capturewr     (capturewr),
    .shiftwr       (shiftwr),
    .updatewr      (updatewr),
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
  // Memory fault
  // -------------------------------------------------------------------------

  // +fault_macro=N holds bit 0 of the read data of macro N (4L + k) at 1, a
  // stuck-at fault that every March C- run must report.
  int fault_macro = -1;

  initial begin
    void'($value$plusargs("fault_macro=%d", fault_macro));
    case (fault_macro)
      -1: ;
      0:  force dut.\g_lane[0].u_hit_lane.g_bank[0].u_sram.u_macro .A_DOUT[0] = 1'b1;
      1:  force dut.\g_lane[0].u_hit_lane.g_bank[1].u_sram.u_macro .A_DOUT[0] = 1'b1;
      2:  force dut.\g_lane[0].u_hit_lane.u_cal_sram.u_macro .A_DOUT[0] = 1'b1;
      3:  force dut.\g_lane[0].u_hit_lane.u_delay_sram.u_macro .A_DOUT[0] = 1'b1;
      4:  force dut.\g_lane[1].u_hit_lane.g_bank[0].u_sram.u_macro .A_DOUT[0] = 1'b1;
      5:  force dut.\g_lane[1].u_hit_lane.g_bank[1].u_sram.u_macro .A_DOUT[0] = 1'b1;
      6:  force dut.\g_lane[1].u_hit_lane.u_cal_sram.u_macro .A_DOUT[0] = 1'b1;
      7:  force dut.\g_lane[1].u_hit_lane.u_delay_sram.u_macro .A_DOUT[0] = 1'b1;
      8:  force dut.\g_lane[2].u_hit_lane.g_bank[0].u_sram.u_macro .A_DOUT[0] = 1'b1;
      9:  force dut.\g_lane[2].u_hit_lane.g_bank[1].u_sram.u_macro .A_DOUT[0] = 1'b1;
      10: force dut.\g_lane[2].u_hit_lane.u_cal_sram.u_macro .A_DOUT[0] = 1'b1;
      11: force dut.\g_lane[2].u_hit_lane.u_delay_sram.u_macro .A_DOUT[0] = 1'b1;
      12: force dut.\g_lane[3].u_hit_lane.g_bank[0].u_sram.u_macro .A_DOUT[0] = 1'b1;
      13: force dut.\g_lane[3].u_hit_lane.g_bank[1].u_sram.u_macro .A_DOUT[0] = 1'b1;
      14: force dut.\g_lane[3].u_hit_lane.u_cal_sram.u_macro .A_DOUT[0] = 1'b1;
      15: force dut.\g_lane[3].u_hit_lane.u_delay_sram.u_macro .A_DOUT[0] = 1'b1;
      default: $fatal(1, "mbist_tb: no macro %0d", fault_macro);
    endcase
  end

  // -------------------------------------------------------------------------
  // Wrapper serial port
  // -------------------------------------------------------------------------

  // Controls change at the falling edge of wrck, and each operation takes
  // effect at the rising edge that follows. wso is read before that edge.
  task automatic wrapper_cycle(input bit select, input bit capture, input bit shift,
                               input bit update, input bit data_in, output logic data_out);
    @(negedge wrck);
    selectwir = select;
    capturewr = capture;
    shiftwr   = shift;
    updatewr  = update;
    wsi       = data_in;
    #1 data_out = wso;
  endtask

  task automatic wrapper_idle(int cycles);
    logic unused;
    repeat (cycles) wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [2:0] code);
    logic unused;
    for (int index = 0; index < 3; index++) begin
      wrapper_cycle(1'b1, 1'b0, 1'b1, 1'b0, code[index], unused);
    end
    wrapper_cycle(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, unused);
    wrapper_idle(1);
  endtask

  task automatic read_instruction(output logic [2:0] code);
    logic unused;
    wrapper_cycle(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    for (int index = 0; index < 3; index++) begin
      wrapper_cycle(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, code[index]);
    end
    wrapper_idle(1);
  endtask

  task automatic write_start(input bit start);
    logic unused;
    for (int index = 0; index < DR_BITS; index++) begin
      wrapper_cycle(1'b0, 1'b0, 1'b1, 1'b0, index == 0 ? start : 1'b0, unused);
    end
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, unused);
    wrapper_idle(1);
  endtask

  task automatic capture_register(output logic [DR_BITS-1:0] value);
    logic unused;
    wrapper_cycle(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    for (int index = 0; index < DR_BITS; index++) begin
      wrapper_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, value[index]);
    end
    wrapper_idle(1);
  endtask

  // -------------------------------------------------------------------------
  // AHB-Lite reads
  // -------------------------------------------------------------------------

  // Single slave, so HREADY is the slave's own HREADYOUT. The bench drives
  // and samples at the falling edge of hclk.
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    data  = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  task automatic fact(string name, logic [31:0] value);
    $display("FACT %s %0h", name, value);
  endtask

  // Polls until the running bit falls, and checks that done and fail read as
  // zero while it is set.
  task automatic wait_run(string name, realtime started);
    logic [DR_BITS-1:0] value;
    int  polls   = 0;
    bit  running = 1'b0;
    bit  clean   = 1'b1;
    do begin
      wrapper_idle(20);
      capture_register(value);
      polls++;
      if (value[0] === 1'b1) begin
        running = 1'b1;
        clean   = clean & (value[DR_BITS-1:1] === '0);
      end
    end while (value[0] !== 1'b0 && polls < POLL_LIMIT);
    fact({name, "_running_seen"}, running);
    fact({name, "_running_clean"}, clean);
    fact({name, "_ended"}, value[0] === 1'b0);
    fact({name, "_done"}, $isunknown(value[16:1]) ? 32'hdead : value[16:1]);
    fact({name, "_fail"}, $isunknown(value[32:17]) ? 32'hdead : value[32:17]);
    fact({name, "_core_cycles"}, int'(($realtime - started) / 7.518));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  logic [DR_BITS-1:0] value;
  logic [31:0]        status;
  logic               error;
  logic [2:0]         code;
  realtime            started;
  int                 waits;

  initial begin
    repeat (4) @(posedge wrck);
    #10 wrstn = 1'b1;
    @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    wrapper_idle(4);

    // full run
    load_instruction(WIR_MBIST);
    wrapper_idle(10);
    ahb_read(STATUS, status, error);
    fact("entry_bist_active", status[BIST_ACTIVE] === 1'b1 && error === 1'b0);
    write_start(1'b1);
    started = $realtime;
    wait_run("run1", started);

    // run stopped by wrstn in mid-March
    write_start(1'b0);
    write_start(1'b1);
    started = $realtime;
    wrapper_idle(80);
    capture_register(value);
    fact("abort_running", value[0] === 1'b1);
    fact("abort_core_cycles", int'(($realtime - started) / 7.518));
    @(negedge wrck);
    #5 wrstn = 1'b0;
    repeat (3) @(negedge wrck);
    #5 wrstn = 1'b1;
    wrapper_idle(2);
    read_instruction(code);
    fact("abort_instruction", $isunknown(code) ? 32'hdead : code);
    waits = 0;
    do begin
      ahb_read(STATUS, status, error);
      waits++;
    end while (status[BIST_ACTIVE] !== 1'b0 && waits < 50);
    fact("abort_bist_left", status[BIST_ACTIVE] === 1'b0 && error === 1'b0);

    // full run after the abort
    load_instruction(WIR_MBIST);
    wrapper_idle(10);
    write_start(1'b0);
    write_start(1'b1);
    started = $realtime;
    wait_run("run2", started);

    $display("mbist_tb: end at %0.3f ns", $realtime);
    $finish;
  end

endmodule
