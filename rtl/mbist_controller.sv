// ---------------------------------------------------------------------------
// mbist_controller.sv : memory BIST entry, March C- and exit
// ---------------------------------------------------------------------------

module mbist_controller
  import ct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  bist_mode,
  input  logic                  bist_start,
  input  logic [LANES-1:0]      lanes_idle,
  input  logic                  engines_busy,

  output logic                  bist_hold,
  output logic                  bist_en,
  output logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  datapath_clear,
  output logic                  bist_running
);

  // A hit can still be taken in the first cycle of the hold, so idle is
  // trusted only from the fourth cycle on. The wait ends after 1023 cycles
  // even if the datapath never drains.
  localparam int COUNT_W     = 10;
  localparam int DRAIN_MIN   = 4;
  localparam int DRAIN_LIMIT = 1023;

  // The results are cleared only after the running flag has had time to
  // reach the test clock domain, so a capture never sees them change while
  // it reads running as low.
  localparam int LEAD_CYCLES = 64;

  // last command, collar register, two read cycles and the compare
  localparam int SETTLE_CYCLES = 8;

  // bist_cmd leads the collar pins by a cycle, so two idle commands and one
  // idle pin cycle pass before A_BIST_EN falls
  localparam int STOP_CYCLES = 3;

  // -------------------------------------------------------------------------
  // Test clock inputs
  // -------------------------------------------------------------------------

  logic mode_seen;
  logic start_seen;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_seen)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (start_seen)
  );

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  typedef enum logic [3:0] {
    OFF,
    DRAIN,
    GUARD,
    READY,
    LEAD,
    MARCH,
    SETTLE,
    STOP,
    DISABLE,
    CLEAR
  } state_t;

  state_t               state;
  state_t               next;
  logic [COUNT_W-1:0]   count;
  logic                 start_taken;
  logic                 drained;
  logic                 march_end;

  assign drained = ((count >= COUNT_W'(DRAIN_MIN)) & (&lanes_idle) & ~engines_busy)
                 | (count == COUNT_W'(DRAIN_LIMIT));

  always_comb begin
    next = state;
    case (state)
      OFF: begin
        if (mode_seen) begin
          next = DRAIN;
        end
      end
      DRAIN: begin
        if (~mode_seen) begin
          next = CLEAR;
        end else if (drained) begin
          next = GUARD;
        end
      end
      GUARD: begin
        next = mode_seen ? READY : CLEAR;
      end
      READY: begin
        if (~mode_seen) begin
          next = STOP;
        end else if (start_seen & ~start_taken) begin
          next = LEAD;
        end
      end
      LEAD: begin
        if (~mode_seen) begin
          next = STOP;
        end else if (count == COUNT_W'(LEAD_CYCLES - 1)) begin
          next = MARCH;
        end
      end
      MARCH: begin
        if (~mode_seen) begin
          next = STOP;
        end else if (march_end) begin
          next = SETTLE;
        end
      end
      SETTLE: begin
        if (~mode_seen) begin
          next = STOP;
        end else if (count == COUNT_W'(SETTLE_CYCLES - 1)) begin
          next = READY;
        end
      end
      STOP: begin
        if (count == COUNT_W'(STOP_CYCLES - 1)) begin
          next = DISABLE;
        end
      end
      DISABLE: begin
        next = CLEAR;
      end
      CLEAR: begin
        next = OFF;
      end
      default: begin
        next = OFF;
      end
    endcase
  end

  // The count runs on in OFF, where nothing reads it, so the sequence clock
  // stops there until the mode request is seen.
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (state != OFF || mode_seen || start_taken),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= OFF;
      count          <= '0;
      start_taken    <= 1'b0;
      bist_hold      <= 1'b0;
      bist_en        <= 1'b0;
      bist_running   <= 1'b0;
      datapath_clear <= 1'b0;
    end else begin
      state          <= next;
      count          <= (next == state) ? count + 1'b1 : '0;
      start_taken    <= start_seen & (start_taken | (next == LEAD));
      bist_hold      <= (next != OFF);
      bist_en        <= (next == READY) | (next == LEAD) | (next == MARCH)
                      | (next == SETTLE) | (next == STOP);
      bist_running   <= (next == LEAD) | (next == MARCH) | (next == SETTLE);
      datapath_clear <= (next == CLEAR);
    end
  end

  // -------------------------------------------------------------------------
  // March C-
  // -------------------------------------------------------------------------

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. The second operation of an element hits the same address in the
  // next cycle.
  logic [2:0]             element;
  logic [BIST_ADDR_W-1:0] address;
  logic                   second;
  logic                   two_ops;
  logic                   down;
  logic                   last_address;
  logic                   op_write;
  logic                   op_data;
  logic                   next_down;
  logic                   march_clk;

  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign next_down    = (element == 3'd2) | (element == 3'd3);
  assign last_address = down ? (address == '0) : (&address);
  assign op_write     = (element == 3'd0) | second;
  assign op_data      = op_write ? ((element == 3'd1) | (element == 3'd3))
                                 : ((element == 3'd2) | (element == 3'd4));
  assign march_end    = (element == 3'd5) & last_address;

  // The March registers and the command are non-zero only in LEAD and MARCH
  // and in the cycle after, and A_BIST_EN is high in all of those.
  clock_gate u_march_gate (
    .clk         (sequence_clk),
    .enable      (bist_en),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (state != MARCH) begin
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (two_ops & ~second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (last_address) begin
        element <= element + 1'b1;
        address <= next_down ? '1 : '0;
      end else begin
        address <= down ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Command to the collars
  // -------------------------------------------------------------------------

  logic [BIST_CMD_W-1:0] command;

  always_comb begin
    command = '0;
    if (state == MARCH) begin
      command[BIST_CMD_ENABLE]                  = 1'b1;
      command[BIST_CMD_WRITE]                   = op_write;
      command[BIST_CMD_DATA]                    = op_data;
      command[BIST_CMD_FINAL]                   = (element == 3'd5);
      command[BIST_CMD_ADDR +: BIST_ADDR_W]     = address;
    end else if ((state == LEAD) & (count == COUNT_W'(LEAD_CYCLES - 1))) begin
      command[BIST_CMD_CLEAR]                   = 1'b1;
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else begin
      bist_cmd <= command;
    end
  end

endmodule
