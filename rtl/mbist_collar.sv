// ---------------------------------------------------------------------------
// mbist_collar.sv : BIST pins and read compare of one macro
// ---------------------------------------------------------------------------

module mbist_collar
  import ct_pkg::BIST_CMD_W, ct_pkg::BIST_ADDR_W, ct_pkg::BIST_CMD_ADDR;
  import ct_pkg::BIST_CMD_ENABLE, ct_pkg::BIST_CMD_WRITE, ct_pkg::BIST_CMD_DATA;
  import ct_pkg::BIST_CMD_CLEAR, ct_pkg::BIST_CMD_FINAL;
#(
  parameter int WORDS = 64,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     bist_hold,
  input  logic [BIST_CMD_W-1:0]    bist_cmd,
  input  logic [WIDTH-1:0]         rdata,
  output logic                     mem_men,
  output logic                     mem_wen,
  output logic                     mem_ren,
  output logic [$clog2(WORDS)-1:0] mem_addr,
  output logic [WIDTH-1:0]         mem_din,
  output logic                     done,
  output logic                     fail
);

  localparam int ADDR_W = $clog2(WORDS);

  // -------------------------------------------------------------------------
  // Command decode
  // -------------------------------------------------------------------------

  logic                   enable;
  logic                   in_range;
  logic [BIST_ADDR_W-1:0] address;

  assign address = bist_cmd[BIST_CMD_ADDR +: BIST_ADDR_W];

  if (ADDR_W < BIST_ADDR_W) begin : g_partial
    assign in_range = ~|address[BIST_ADDR_W-1:ADDR_W];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  assign enable = bist_cmd[BIST_CMD_ENABLE] & in_range;

  // -------------------------------------------------------------------------
  // Collar clock
  // -------------------------------------------------------------------------

  // The controller holds the datapath from before its first command until
  // after the last compare has settled, and the command is zero outside
  // that time, so no collar register changes with the hold low.
  logic collar_clk;

  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_hold),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // -------------------------------------------------------------------------
  // Macro pins
  // -------------------------------------------------------------------------

  logic background;
  logic last_read;

  // The last read of the final element within this macro's own range marks
  // its range as done.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wen   <= 1'b0;
      mem_ren   <= 1'b0;
      last_read <= 1'b0;
    end else begin
      mem_wen   <= enable & bist_cmd[BIST_CMD_WRITE];
      mem_ren   <= enable & ~bist_cmd[BIST_CMD_WRITE];
      last_read <= enable & ~bist_cmd[BIST_CMD_WRITE] & bist_cmd[BIST_CMD_FINAL]
                 & (address[ADDR_W-1:0] == ADDR_W'(WORDS - 1));
    end
  end

  always_ff @(posedge collar_clk) begin
    mem_addr   <= address[ADDR_W-1:0];
    background <= bist_cmd[BIST_CMD_DATA];
  end

  assign mem_men = mem_wen | mem_ren;
  assign mem_din = {WIDTH{background}};

  // -------------------------------------------------------------------------
  // Read compare
  // -------------------------------------------------------------------------

  // The wrapper's read register holds the word two cycles after the read
  // is on the pins, so the read and its expected background are delayed
  // by two.
  logic [1:0] read_delay;
  logic [1:0] last_delay;
  logic [1:0] expect_delay;
  logic       mismatch;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      last_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], mem_ren};
      last_delay <= {last_delay[0], last_read};
    end
  end

  always_ff @(posedge collar_clk) begin
    expect_delay <= {expect_delay[0], background};
  end

  assign mismatch = |(rdata ^ {WIDTH{expect_delay[1]}});

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else if (bist_cmd[BIST_CMD_CLEAR]) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      fail <= fail | (read_delay[1] & mismatch);
      done <= done | last_delay[1];
    end
  end

endmodule
