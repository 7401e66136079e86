// ---------------------------------------------------------------------------
// bank_crossbar.sv : lane bank and delay ports to the engines
// ---------------------------------------------------------------------------

module bank_crossbar
  import ct_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // engine G1 requests
  input  logic [NUM_ENGINES-1:0]       eng_req,
  input  logic [NUM_ENGINES*4-1:0]     eng_lanes,
  input  logic [NUM_ENGINES*4-1:0]     eng_read,
  input  logic [NUM_ENGINES*24-1:0]    eng_addr,
  output logic [NUM_ENGINES-1:0]       eng_grant,

  // seed word reads
  input  logic                         disp_req,
  input  logic [1:0]                   disp_lane,
  input  logic [5:0]                   disp_addr,
  output logic                         disp_grant,

  // lane bank ports
  output logic [LANES-1:0]             cl_read,
  output logic [LANES*6-1:0]           cl_addr,

  // delay ports
  input  logic [NUM_ENGINES-1:0]       eng_dly_read,
  input  logic [NUM_ENGINES*2-1:0]     eng_dly_lane,
  input  logic [NUM_ENGINES*8-1:0]     eng_dly_addr,
  output logic [LANES-1:0]             dly_read,
  output logic [LANES*8-1:0]           dly_addr
);

  // -------------------------------------------------------------------------
  // Engine arbitration
  // -------------------------------------------------------------------------

  // Any two three-lane requests share a lane, so at most one engine is
  // granted per cycle. Engines above the last one granted come first.
  logic [NUM_ENGINES-1:0] upper_mask;
  logic [NUM_ENGINES-1:0] upper_req;
  logic [LANES-1:0]       reserved;

  assign upper_req = eng_req & upper_mask;
  assign eng_grant = (|upper_req) ? (upper_req & (~upper_req + 1'b1)) : (eng_req & (~eng_req + 1'b1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_mask <= '1;
    end else if (|eng_grant) begin
      upper_mask <= ~(eng_grant | (eng_grant - 1'b1));
    end
  end

  // -------------------------------------------------------------------------
  // Bank port muxing
  // -------------------------------------------------------------------------

  always_comb begin
    reserved = '0;
    cl_read  = '0;
    cl_addr  = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (eng_grant[engine]) begin
        reserved = eng_lanes[engine*4 +: 4];
        cl_read  = eng_read[engine*4 +: 4];
        cl_addr  = eng_addr[engine*24 +: 24];
      end
    end

    // Lane fields are written at constant offsets. A write at a variable
    // offset becomes a part-select with a negative start in the flattened
    // Verilog, and the simulator returns the wrong bits for it.
    disp_grant = disp_req && !reserved[disp_lane];
    for (int lane = 0; lane < LANES; lane++) begin
      if (disp_grant && disp_lane == 2'(lane)) begin
        cl_read[lane]        = 1'b1;
        cl_addr[lane*6 +: 6] = disp_addr;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Delay port muxing
  // -------------------------------------------------------------------------

  // Delay reads come only from an engine's G5, and G5 follows the grant by a
  // fixed four cycles, so two engines never read a delay word together.
  always_comb begin
    dly_read = '0;
    dly_addr = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (eng_dly_read[engine] && eng_dly_lane[engine*2 +: 2] == 2'(lane)) begin
          dly_read[lane]        = 1'b1;
          dly_addr[lane*8 +: 8] = eng_dly_addr[engine*8 +: 8];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  logic [LANES-1:0] delay_collision;

  always_comb begin
    delay_collision = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        for (int other = engine + 1; other < NUM_ENGINES; other++) begin
          if (eng_dly_read[engine] && eng_dly_read[other] &&
              eng_dly_lane[engine*2 +: 2] == 2'(lane) && eng_dly_lane[other*2 +: 2] == 2'(lane)) begin
            delay_collision[lane] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (delay_collision == '0)
      else $error("two delay reads on one lane, lanes %b", delay_collision);
  end

endmodule
