// ----------------------------------------------------------------------------
// ref_port_check.sv   Registered reference port against its job queue
// ----------------------------------------------------------------------------

// The job queue keeps a valid target until the port reports its fill's end,
// which is assumed. No beat may then be taken from a LAST until that end,
// and every beat must be counted in the next cycle for the target under
// which it was taken. The reset is held for the first two edges.
module ref_port_check (
  input logic         clk,
  input logic         rst_early,
  input logic         rst,
  input logic         ref_valid,
  input logic         ref_ready,
  input logic [127:0] ref_data,
  input logic         ref_target_valid,
  input logic         ref_target_slot,
  input logic [1:0]   ref_target_wcode,
  input logic [1:0]   ref_target_hcode,
  input logic         ref_fill_end,
  input logic         ending,
  input logic         store
);

  logic [1:0] edges = 2'd0;
  logic       checking;
  logic       accept;
  logic       closed;
  logic       kept;
  logic       kept_slot;
  logic [1:0] kept_wcode;
  logic [1:0] kept_hcode;
  logic       taken;
  logic       taken_slot;
  logic [1:0] taken_wcode;
  logic [1:0] taken_hcode;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  assign checking = (edges >= 2'd2);
  assign accept   = ref_valid && ref_ready;

  // From a LAST taken at the pin to the fill's end
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      closed <= 1'b0;
    end else if (accept && ref_data[127]) begin
      closed <= 1'b1;
    end else if (ref_fill_end) begin
      closed <= 1'b0;
    end
  end

  // Queue's promise: a valid target stays until its fill ends
  always_ff @(posedge clk) begin
    kept       <= ref_target_valid && !ref_fill_end && !rst;
    kept_slot  <= ref_target_slot;
    kept_wcode <= ref_target_wcode;
    kept_hcode <= ref_target_hcode;
  end

  assign assumed = (checking || (rst_early && rst))
                && (!kept || rst || (ref_target_valid && ref_target_slot == kept_slot
                                     && ref_target_wcode == kept_wcode && ref_target_hcode == kept_hcode));

  // The target of each beat taken
  always_ff @(posedge clk) begin
    taken       <= accept && !rst_early && !rst;
    taken_slot  <= ref_target_slot;
    taken_wcode <= ref_target_wcode;
    taken_hcode <= ref_target_hcode;
  end

  assign holds = !checking
              || (!(closed && accept)
                  && (!(store || ending) || taken)
                  && (!taken || rst_early || rst || (ref_target_valid && ref_target_slot == taken_slot
                                                     && ref_target_wcode == taken_wcode
                                                     && ref_target_hcode == taken_hcode)));

endmodule

bind lic_ref_fill ref_port_check u_ref_port_check (.*);
