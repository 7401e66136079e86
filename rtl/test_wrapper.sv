// ---------------------------------------------------------------------------
// test_wrapper.sv : wrapper serial port with WIR, WBY and MBIST register
// ---------------------------------------------------------------------------

module test_wrapper
  import ct_pkg::*;
(
  input  logic        wrck,
  input  logic        rst_n,
  input  logic        wsi,
  output logic        wso,
  input  logic        selectwir,
  input  logic        capturewr,
  input  logic        shiftwr,
  input  logic        updatewr,

  output logic        bist_mode,
  output logic        bist_start,
  input  logic [15:0] bist_done,
  input  logic [15:0] bist_fail,
  input  logic        bist_running
);

  // -------------------------------------------------------------------------
  // Instruction register
  // -------------------------------------------------------------------------

  // With two instructions the update stage is one bit. Every code other
  // than MBIST decodes to BYPASS.
  logic [2:0] wir_shift;
  logic       mbist_selected;

  always_ff @(posedge wrck or negedge rst_n) begin
    if (!rst_n) begin
      wir_shift      <= WIR_BYPASS;
      mbist_selected <= 1'b0;
    end else if (selectwir) begin
      if (capturewr) begin
        wir_shift <= mbist_selected ? WIR_MBIST : WIR_BYPASS;
      end else if (shiftwr) begin
        wir_shift <= {wsi, wir_shift[2:1]};
      end else if (updatewr) begin
        mbist_selected <= (wir_shift == WIR_MBIST);
      end
    end
  end

  assign bist_mode = mbist_selected;

  // -------------------------------------------------------------------------
  // Bypass register
  // -------------------------------------------------------------------------

  logic bypass;

  always_ff @(posedge wrck or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else if (~selectwir & ~mbist_selected) begin
      if (capturewr) begin
        bypass <= 1'b0;
      end else if (shiftwr) begin
        bypass <= wsi;
      end
    end
  end

  // -------------------------------------------------------------------------
  // MBIST data register
  // -------------------------------------------------------------------------

  // Bit 0 captures running and updates the start bit, bits 16:1 capture
  // done and bits 32:17 capture fail. Done and fail are taken only while
  // the synchronized running is low, since they move during a run.
  logic                  running_seen;
  logic                  start_pending;
  logic [MBIST_DR_W-1:0] mbist_shift;
  logic                  mbist_access;
  logic                  mbist_update;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk   (wrck),
    .rst_n (rst_n),
    .d     (bist_running),
    .q     (running_seen)
  );

  assign mbist_access = ~selectwir & mbist_selected;
  assign mbist_update = mbist_access & ~capturewr & ~shiftwr & updatewr;

  // The running flag comes back through the core and two synchronizers,
  // many test clocks after the start, so a start counts as running from its
  // update until the flag is seen. Until then a capture would read the
  // previous run's results.
  always_ff @(posedge wrck or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (~mbist_selected | running_seen) begin
      start_pending <= 1'b0;
    end else if (mbist_update & ~mbist_shift[0]) begin
      start_pending <= 1'b0;
    end else if (mbist_update & ~bist_start) begin
      start_pending <= 1'b1;
    end
  end

  always_ff @(posedge wrck) begin
    if (mbist_access) begin
      if (capturewr) begin
        mbist_shift <= (running_seen | start_pending) ? {{(MBIST_DR_W-1){1'b0}}, 1'b1}
                                                      : {bist_fail, bist_done, 1'b0};
      end else if (shiftwr) begin
        mbist_shift <= {wsi, mbist_shift[MBIST_DR_W-1:1]};
      end
    end
  end

  always_ff @(posedge wrck or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else if (mbist_update) begin
      bist_start <= mbist_shift[0];
    end
  end

  // -------------------------------------------------------------------------
  // Serial output
  // -------------------------------------------------------------------------

  always_comb begin
    if (selectwir) begin
      wso = wir_shift[0];
    end else if (mbist_selected) begin
      wso = mbist_shift[0];
    end else begin
      wso = bypass;
    end
  end

endmodule
