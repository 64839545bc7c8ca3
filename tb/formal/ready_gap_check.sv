// ----------------------------------------------------------------------------
// ready_gap_check.sv   Reference port ready against queued fills
// ----------------------------------------------------------------------------

// A fill is owed for every descriptor of a supported size that has been
// accepted and whose LAST beat has not been taken. Outside reset ref_ready
// is then high exactly when a fill is owed and no LAST was taken in the last
// three cycles. After a LAST the port is therefore low for three cycles,
// and it opens in the fourth if the next fill is owed by then. The reset is
// held for the first two edges, and the registers start at any value.
// Its wrong version claims a shorter gap through READY_GAP_CLAIM.
`ifndef READY_GAP_CLAIM
  `define READY_GAP_CLAIM 3
`endif

module ready_gap_check (
  input logic         clk,
  input logic         rst_early,
  input logic         rst,
  input logic         ref_valid,
  input logic         ref_ready,
  input logic [127:0] ref_data,
  input logic         job_valid,
  input logic         job_ready,
  input logic [63:0]  job_data
);

  localparam int GAP = `READY_GAP_CLAIM;

  logic [1:0] edges = 2'd0;
  logic       checking;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  assign checking = (edges >= 2'd2);
  assign assumed  = checking || (rst_early && rst);

  // ==========================================================================
  // Owed fills and recent LAST beats
  // ==========================================================================

  logic           supported;
  logic           descriptor_taken;
  logic           last_taken;
  logic [1:0]     owed;
  logic [1:0]     owed_before;
  logic [GAP-1:0] recent_last;
  logic [2:0]     quiet;

  assign supported        = (job_data[1:0] != 2'd3) && (job_data[3:2] != 2'd3);
  assign descriptor_taken = job_valid && job_ready && supported;
  assign last_taken       = ref_valid && ref_ready && ref_data[127];

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      owed <= 2'd0;
    end else begin
      owed <= owed + 2'(descriptor_taken) - 2'(last_taken);
    end
    owed_before <= owed;
    recent_last <= {recent_last[GAP-2:0], last_taken};
  end

  // Cycles since the last reset cycle, up to four
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      quiet <= 3'd0;
    end else if (quiet != 3'd4) begin
      quiet <= quiet + 3'd1;
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  logic expected;

  assign expected = (owed_before != 2'd0) && (recent_last == '0);
  assign holds    = !checking || (quiet != 3'd4) || (ref_ready == expected);

endmodule

bind lic_refine ready_gap_check u_ready_gap_check (.*);
