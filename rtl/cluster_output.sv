// ---------------------------------------------------------------------------
// cluster_output.sv : record arbiter and output FIFO
// ---------------------------------------------------------------------------

module cluster_output #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      datapath_clear,
  input  logic                      hold,

  // engine records
  input  logic [NUM_ENGINES-1:0]    rec_valid,
  output logic [NUM_ENGINES-1:0]    rec_ready,
  input  logic [NUM_ENGINES*64-1:0] rec_data,

  // cluster port
  output logic                      clu_valid,
  input  logic                      clu_ready,
  output logic [63:0]               clu_data,

  output logic                      cluster_sent
);

  localparam int DEPTH = 4;

  // -------------------------------------------------------------------------
  // Round-robin arbiter
  // -------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0] upper_mask;
  logic [NUM_ENGINES-1:0] upper_valid;
  logic [NUM_ENGINES-1:0] winner;
  logic [63:0]            winner_data;
  logic [2:0]             count;
  logic                   full;
  logic                   push;
  logic                   pop;
  logic                   state_clk;

  assign upper_valid = rec_valid & upper_mask;
  assign winner      = (|upper_valid) ? (upper_valid & (~upper_valid + 1'b1)) : (rec_valid & (~rec_valid + 1'b1));

  always_comb begin
    winner_data = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      winner_data |= rec_data[engine*64 +: 64] & {64{winner[engine]}};
    end
  end

  assign full      = count == 3'(DEPTH);
  assign rec_ready = winner & {NUM_ENGINES{!full}};
  assign push      = |rec_ready;

  // arbiter and FIFO state
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((|rec_valid) || count != 3'd0 || cluster_sent || datapath_clear),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_mask <= '1;
    end else if (datapath_clear) begin
      upper_mask <= '1;
    end else if (push) begin
      upper_mask <= ~(rec_ready | (rec_ready - 1'b1));
    end
  end

  // -------------------------------------------------------------------------
  // Output FIFO
  // -------------------------------------------------------------------------

  // Entries have no reset. An entry is read only after a push has written it.
  logic [63:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        entries_clk;

  assign clu_valid = (count != 3'd0) && !hold;
  assign clu_data  = entries[read_pointer];
  assign pop       = clu_valid && clu_ready;

  clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (|rec_valid),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    if (push) begin
      entries[write_pointer] <= winner_data;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      cluster_sent  <= 1'b0;
    end else if (datapath_clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      cluster_sent  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count        <= count + 3'(push) - 3'(pop);
      cluster_sent <= pop;
    end
  end

endmodule
