// ----------------------------------------------------------------------------
// cost_pending.sv   Cost unit never holds a result back
// ----------------------------------------------------------------------------

// Outside reset, no final candidate reaches the cost unit while its best
// candidate output is busy, so pending stays low and neither of its branches
// is taken. The lemmas below it make the claim inductive.
module cost_pending
  import lic_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  slot_info_t [1:0] slot_info,
  input  logic             head_slot,
  input  logic             res_valid,
  input  logic             best_valid,
  input  logic             best_slot,
  input  logic             job_take,
  input  logic             job_take_slot,
  input  logic             job_ready,
  input  cand_ctx_t        tl_ctx
);

  // A candidate reaches the cost stage exactly this many cycles after the
  // last cycle of its main-path reads, at every size
  localparam int LATENCY = 37;

  // ==========================================================================
  // Start
  // ==========================================================================

  // Registers start at any value in the proof, so the checks begin after the
  // first edge at which the core reset is seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic checked;

  assign checked = reset_seen && !rst;

  // ==========================================================================
  // Job state
  // ==========================================================================

  logic       main_active;
  cand_ctx_t  main_ctx;
  logic [1:0] valid;
  logic [1:0] taken;
  logic [1:0] taken_now;
  logic       head;
  logic       write;
  logic       free;
  logic       winner;
  logic [1:0] running;
  logic       head_done;

  assign main_active = u_ref_read.mp_active;
  assign main_ctx    = u_ref_read.mp_read_ctx;
  assign valid       = u_job_queue.slot_valid;
  assign taken       = u_job_queue.slot_taken;
  assign taken_now   = taken | (job_take ? (2'b01 << job_take_slot) : 2'b00);
  assign head        = head_slot;
  assign write       = u_job_queue.write_slot;
  assign free        = (2'(u_sequencer.state) == 2'd0);
  assign winner      = (2'(u_sequencer.state) == 2'd3);
  assign head_done   = res_valid || (best_valid && best_slot == head) || (slot_info[head].status != STATUS_DONE);

  logic [1:0] in_template;
  logic [1:0] in_main;

  // A job is running from its take until its best candidate is produced
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign running[s]     = valid[s] && taken_now[s] && (slot_info[s].status == STATUS_DONE)
                         && !(best_valid && best_slot == 1'(s)) && !(res_valid && head == 1'(s));
    assign in_template[s] = !free && (tl_ctx.slot == 1'(s));
    assign in_main[s]     = main_active && (main_ctx.slot == 1'(s));
  end

  logic [2:0] last_cycle;
  logic [3:0] main_cand;
  logic [3:0] template_cand;
  logic       same_slot;

  always_comb begin
    case (main_ctx.wcode)
      2'd0:    last_cycle = 3'd1;
      2'd1:    last_cycle = 3'd3;
      default: last_cycle = 3'd7;
    endcase
  end

  assign main_cand     = main_ctx.cand;
  assign template_cand = tl_ctx.cand;
  assign same_slot     = (tl_ctx.slot == main_ctx.slot);

  // ==========================================================================
  // Candidate ends in flight
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [3:0] cand;
  } flight_t;

  // Each entry is the last read cycle of a candidate, delayed to the cycle in
  // which the candidate reaches the cost unit
  flight_t flight [LATENCY];

  always_ff @(posedge clk) begin
    flight[0] <= '{valid: !rst && main_active && u_ref_read.mp_last, slot: main_ctx.slot, cand: main_ctx.cand};
    for (int stage = 1; stage < LATENCY; stage++) begin
      flight[stage]       <= flight[stage-1];
      flight[stage].valid <= !rst && flight[stage-1].valid;
    end
  end

  logic [1:0] final_ahead;
  logic       any_ahead;
  logic       flight_ordered;
  logic       flight_running;

  always_comb begin
    final_ahead  = '0;
    any_ahead    = 1'b0;
    flight_ordered = 1'b1;
    flight_running = 1'b1;
    for (int stage = 0; stage < LATENCY; stage++) begin
      any_ahead = any_ahead | flight[stage].valid;
      if (flight[stage].valid && !running[flight[stage].slot]) begin
        flight_running = 1'b0;
      end
      if (flight[stage].valid && flight[stage].cand == 4'd15) begin
        final_ahead[flight[stage].slot] = 1'b1;
      end
      for (int older = stage + 1; older < LATENCY; older++) begin
        if (flight[stage].valid && flight[older].valid && flight[stage].slot != flight[older].slot
            && !(flight[older].slot == head_slot && flight[older].cand == 4'd15)) begin
          flight_ordered = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Claim and lemmas
  // ==========================================================================

  (* keep *) logic holds;
  (* keep *) logic queue_taken;
  (* keep *) logic queue_filled;
  (* keep *) logic queue_pointers;
  (* keep *) logic queue_order;
  (* keep *) logic queue_next;
  (* keep *) logic queue_take_once;
  (* keep *) logic queue_accept;
  (* keep *) logic job_active;
  (* keep *) logic result_head;
  (* keep *) logic best_job;
  (* keep *) logic best_head;
  (* keep *) logic best_waits;
  (* keep *) logic template_job;
  (* keep *) logic template_order;
  (* keep *) logic template_winner;
  (* keep *) logic main_job;
  (* keep *) logic main_order;
  (* keep *) logic main_counters;
  (* keep *) logic main_template;
  (* keep *) logic flight_cost;
  (* keep *) logic flight_job;
  (* keep *) logic flight_final;
  (* keep *) logic flight_order;

  assign holds = !reset_seen || (!u_cost.pending && (rst || !u_cost.final_cand || u_cost.output_free));

  // Queue and sequencer
  assign queue_taken     = !checked || ((!taken_now[0] || valid[0]) && (!taken_now[1] || valid[1]));
  assign queue_filled    = !checked || ((!taken_now[0] || slot_info[0].filled) && (!taken_now[1] || slot_info[1].filled));
  assign queue_pointers  = !checked || ((valid == 2'b11) ? (write == head)
                                      : (valid == 2'b00) ? (write == head)
                                      : (valid[head] && write != head));
  assign queue_order     = !checked || !(valid[head] && !taken_now[head]) || !taken_now[!head];
  assign queue_next      = !checked || (u_sequencer.next_slot == (head ^ taken_now[head] ^ taken_now[!head]));
  assign queue_take_once = !checked || !job_take || !taken[job_take_slot];
  assign queue_accept    = !checked || !job_ready || !valid[write];

  // A running job is in the template unit, in the main path or in its last
  // candidate's flight to the cost unit
  assign job_active = !checked || &(~running | in_template | in_main | final_ahead);

  // Result and best candidate
  assign result_head = !checked || !res_valid || (valid[head] && taken[head]);
  assign best_job    = !checked || !best_valid || (valid[best_slot] && taken[best_slot]
                                                && slot_info[best_slot].status == STATUS_DONE);
  assign best_head   = !checked || !(best_valid && best_slot == head) || !res_valid;
  assign best_waits  = !checked || !(best_valid && best_slot != head)
                    || (res_valid && free && !main_active && !job_take && !any_ahead);

  // Template unit
  assign template_job    = !checked || free || running[tl_ctx.slot];
  assign template_order  = !checked || free || (tl_ctx.slot == head) || head_done || final_ahead[head]
                        || (main_active && main_ctx.slot == head && main_cand == 4'd15);
  assign template_winner = !checked || !winner || (template_cand == 4'd7);

  // Main path
  assign main_job      = !checked || !main_active || running[main_ctx.slot];
  assign main_order    = !checked || !main_active || (main_ctx.slot == head) || head_done || final_ahead[head];
  assign main_counters = !checked || !main_active
                      || ((u_ref_read.mp_row <= size_of(main_ctx.hcode) + 6'd7)
                          && (u_ref_read.mp_cycle <= u_ref_read.mp_last_cycle)
                          && (u_ref_read.mp_last_cycle == last_cycle)
                          && (u_ref_read.mp_last_word == 2'(words_per_row(main_ctx.wcode) - 3'd1)));
  assign main_template = !checked || !main_active
                      || ((main_cand == 4'd15) ? (free || (!same_slot && template_cand == 4'd0 && !winner))
                        : (main_cand == 4'd7)  ? (winner && same_slot && template_cand == 4'd7)
                        : (!free && !winner && same_slot && template_cand == main_cand + 4'd1));

  // Candidate ends in flight
  assign flight_cost  = !checked || ((u_cost.cost_valid == flight[LATENCY-1].valid)
                                && (!u_cost.cost_valid || (u_cost.cost_cand == flight[LATENCY-1].cand
                                                           && u_cost.cost_slot == flight[LATENCY-1].slot)));
  assign flight_job   = !checked || flight_running;
  assign flight_final = !checked || &(~final_ahead | ~(in_main | in_template));
  assign flight_order = !checked || flight_ordered;

endmodule

bind lic_refine cost_pending u_cost_pending (.*);
