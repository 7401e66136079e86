// ---------------------------------------------------------------------------
// ahb_bridge.sv : four-phase handshake from hclk into the core
// ---------------------------------------------------------------------------

module ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        fab_req,
  input  logic        fab_write,
  input  logic [15:0] fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic        fab_error,
  output logic [31:0] fab_rdata,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        acknowledge;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        response_error;
  logic [31:0] response_rdata;

  // =========================================================================
  // Fabric half
  // =========================================================================

  logic core_reset_seen_n;
  logic core_alive;
  logic acknowledge_seen;
  logic launch;
  logic refuse;
  logic finish;

  // The first pair of flops is cleared by the core reset itself, so a core
  // reset of any width is caught. The second pair takes up its asynchronous
  // assertion.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_catch (
    .clk   (fabric_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_seen_n)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_seen_n),
    .q     (core_alive)
  );

  // After a fabric reset the acknowledge is taken as high until it is seen
  // low, so that a request is never raised against an old acknowledge.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign launch = fab_req & ~request & ~acknowledge_seen & core_alive;
  assign refuse = fab_req & ~request & ~acknowledge_seen & ~core_alive;
  assign finish = request & (acknowledge_seen | ~core_alive);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // held word, no reset
  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      held_write <= fab_write;
      held_addr  <= fab_addr;
      held_wdata <= fab_wdata;
    end
  end

  // response, qualified by the synchronized acknowledge
  assign fab_done  = refuse | finish;
  assign fab_error = ~core_alive | response_error;
  assign fab_rdata = response_rdata;

  // =========================================================================
  // Core half
  // =========================================================================

  typedef enum logic [1:0] {
    ARMING,
    READY,
    BUSY,
    ANSWER
  } core_state_t;

  core_state_t core_state;
  core_state_t core_next;
  logic        fabric_reset_seen_n;
  logic        fabric_alive;
  logic        request_seen;
  logic        request_held;
  logic        abandoned;
  logic        accept;
  logic        answered;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_catch (
    .clk   (core_clk),
    .rst_n (fabric_rst_n),
    .d     (1'b1),
    .q     (fabric_reset_seen_n)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_fabric_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_reset_seen_n),
    .q     (fabric_alive)
  );

  // A fabric reset clears the request and reaches fabric_alive through
  // synchronizers of equal length, so the request must be seen for a second
  // cycle before the word is taken. A reset that falls before the request
  // is first seen has then cleared fabric_alive, and the held word is never
  // executed.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= request_seen;
    end
  end

  assign accept   = (core_state == READY) & request_seen & request_held & fabric_alive;
  assign answered = (accept | (core_state == BUSY)) & reg_done;

  // After a core reset the request must be seen low before one is taken,
  // because a request still high then belongs to a transfer that the fabric
  // ends with ERROR. A fabric reset needs no such wait, because fabric_alive
  // returns only after the cleared request has left both stages. A
  // request that falls while the registers are busy was cut off by a fabric
  // reset, so its answer is dropped.
  always_comb begin
    core_next = core_state;
    case (core_state)
      ARMING: begin
        if (fabric_alive & ~request_seen) begin
          core_next = READY;
        end
      end
      READY: begin
        if (accept) begin
          core_next = reg_done ? ANSWER : BUSY;
        end
      end
      BUSY: begin
        if (reg_done) begin
          core_next = (abandoned | ~fabric_alive | ~request_seen) ? READY : ANSWER;
        end
      end
      ANSWER: begin
        if (~request_seen) begin
          core_next = READY;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= ARMING;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      core_state  <= core_next;
      acknowledge <= (core_next == ANSWER);
      abandoned   <= (core_state == BUSY) & (abandoned | ~fabric_alive | ~request_seen);
    end
  end

  // response word, no reset, stable while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (answered) begin
      response_error <= reg_error;
      response_rdata <= reg_rdata;
    end
  end

  // The registers take the held word only in the cycle of reg_req, so the
  // core half keeps no copy of it.
  assign reg_req   = accept;
  assign reg_write = held_write;
  assign reg_addr  = held_addr;
  assign reg_wdata = held_wdata;

endmodule
