// ----------------------------------------------------------------------------
// result_reset_tb.sv   Result port against resets inside a setup window
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// Two copies of the result register run in lock step, each with its own
// reset synchronizer and its own model of the job queue, cost unit and
// consumer. In copy 0 rst_n falls just before edge k and in copy 1 just
// after it. Right after edge k a chosen subset of copy 0's registers takes
// copy 1's values, as registers whose setup window holds the early reset
// stage resolve either way. Each register keeps the value until its next
// clocked update.
module result_reset_tb;

  import lic_pkg::slot_info_t;
  import lic_pkg::STATUS_DONE;
  import lic_pkg::STATUS_UNSUPPORTED;

  localparam longint CLK_PERIOD        = 800;
  localparam longint PCLK_PERIOD       = 4000;
  localparam longint CORE_RESET        = 4 * PCLK_PERIOD;
  localparam longint SKEW              = 2;
  localparam int     REFERENCE_EDGES   = 220;
  localparam int     AFTER_RESET_EDGES = 80;
  localparam int     WINDOW_LOADS      = 8;
  localparam int     TEMPLATES         = 3;
  localparam int     DETAIL_MAX        = 40;
  localparam int     COPY_ERRORS_MAX   = 3;

  // The two synchronizer stages and one further edge of the domain logic
  localparam int OUT_OF_RESET_EDGES = 3;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic   clk    = 1'b0;
  longint origin = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Two copies
  // ==========================================================================

  logic              rst_n        [2];
  slot_info_t [1:0]  slot_info    [2];
  logic              best_valid   [2];
  logic              best_slot    [2];
  logic [24:0]       best_cost    [2];
  logic [6:0]        best_scale   [2];
  logic signed [9:0] best_offset  [2];
  logic signed [2:0] best_dx      [2];
  logic signed [2:0] best_dy      [2];
  logic              res_ready    [2];
  wire               rst_early    [2];
  wire               rst          [2];
  wire               best_ready   [2];
  wire               head_release [2];
  wire               head_slot    [2];
  wire               res_valid    [2];
  wire  [63:0]       res_data     [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    lic_reset_sync u_core_reset_sync (
      .clk       (clk),
      .rst_n_in  (rst_n[c]),
      .scan_mode (1'b0),
      .rst_early (rst_early[c]),
      .rst       (rst[c])
    );

    // The idle gate is open while a result is loaded, so both clocks are one
    lic_result u_result (
      .clk          (clk),
      .clk_on       (clk),
      .rst_early    (rst_early[c]),
      .rst          (rst[c]),
      .slot_info    (slot_info[c]),
      .head_release (head_release[c]),
      .head_slot    (head_slot[c]),
      .best_valid   (best_valid[c]),
      .best_ready   (best_ready[c]),
      .best_slot    (best_slot[c]),
      .best_cost    (best_cost[c]),
      .best_scale   (best_scale[c]),
      .best_offset  (best_offset[c]),
      .best_dx      (best_dx[c]),
      .best_dy      (best_dy[c]),
      .res_valid    (res_valid[c]),
      .res_ready    (res_ready[c]),
      .res_data     (res_data[c])
    );
  end

  // ==========================================================================
  // Mixed registers
  // ==========================================================================

  // The result register, the head pointer and the registered stage of the
  // core reset synchronizer, which also samples an early stage that has just
  // risen. Fields run from the most significant bit down.
  localparam int MIX_BITS = 61;
  typedef logic [MIX_BITS-1:0] mix_t;

`define RESULT_REGISTERS(c) { \
    g_copy[c].u_result.res_valid, \
    g_copy[c].u_result.res_word, \
    g_copy[c].u_result.head_slot, \
    g_copy[c].u_core_reset_sync.reset_stage3}

  string field_names  [$] = '{"res_valid", "res_word", "head_slot", "reset_stage3"};
  int    field_widths [$] = '{1, 58, 1, 1};

  function automatic mix_t field_bits(int field);
    mix_t mask = '0;
    int   top  = MIX_BITS - 1;
    for (int i = 0; i < field; i++) top -= field_widths[i];
    for (int bit_index = 0; bit_index < field_widths[field]; bit_index++) mask[top - bit_index] = 1'b1;
    return mask;
  endfunction

  function automatic mix_t field_mask(string name);
    foreach (field_names[i]) begin
      if (field_names[i] == name) return field_bits(i);
    end
    $fatal(1, "no register %s", name);
    return '0;
  endfunction

  // Names the fields that hold set bits, with the count of a wide field
  function automatic string field_list(mix_t bits);
    string text = "";
    foreach (field_names[i]) begin
      int count = $countones(bits & field_bits(i));
      if (count > 0) begin
        if (text != "") text = {text, " "};
        text = {text, field_names[i]};
        if (field_widths[i] > 1) text = {text, $sformatf("(%0d/%0d)", count, field_widths[i])};
      end
    end
    return text;
  endfunction

  function automatic mix_t register_value(int c);
    if (c == 0) return `RESULT_REGISTERS(0);
    return `RESULT_REGISTERS(1);
  endfunction

  // Copy 0 takes copy 1's value in every bit of the mask. The registers are
  // written, not forced, because a release in Verilator restores the driven
  // value at once.
  function automatic void mix(mix_t mask);
    mix_t mixed = (register_value(0) & ~mask) | (register_value(1) & mask);
    `RESULT_REGISTERS(0) = mixed;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic longint unsigned hash(longint unsigned value);
    value += 64'h9E37_79B9_7F4A_7C15;
    value  = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value  = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Subsets are drawn in the control thread only, so a seed repeats a run
  longint unsigned subset_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int subset_random(int limit);
    subset_state = hash(subset_state);
    return int'((subset_state >> 16) % longint'(limit));
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // Every field and delay of a job is a function of the template and the
  // job's number, so both copies see the same jobs in the same order.
  typedef struct packed {
    int                number;
    bit                after_reset;
    logic [7:0]        tag;
    logic [1:0]        status;
    logic [24:0]       cost;
    logic [6:0]        scale;
    logic signed [9:0] offset;
    logic signed [2:0] dx;
    logic signed [2:0] dy;
    logic [15:0]       lambda;
    logic [1:0]        wcode;
    logic [1:0]        hcode;
    logic [3:0]        gap;
    logic [3:0]        fill_time;
    logic [3:0]        evaluation_time;
  } job_t;

  longint unsigned template_key  = 0;
  int              error_share   = 3;
  int              ready_share   = 4;

  function automatic job_t job_of(int number);
    job_t            job;
    longint unsigned first  = hash(template_key ^ (64'(number) * 64'h0000_0100_0000_01B3));
    longint unsigned second = hash(first);
    job.number          = number;
    job.after_reset     = 1'b0;
    job.tag             = 8'(longint'(template_key) + 29 * number);
    job.status          = STATUS_DONE;
    if (int'(first[2:0]) < error_share) job.status = 2'(1 + int'(first[9:8]) % 3);
    job.cost            = first[40:16];
    job.scale           = first[47:41];
    job.offset          = first[57:48];
    job.dx              = 3'(int'(first[63:60]) % 7 - 3);
    job.dy              = 3'(int'(second[3:0]) % 7 - 3);
    job.lambda          = second[19:4];
    job.wcode           = second[21:20] == 2'd3 ? 2'd2 : second[21:20];
    job.hcode           = second[23:22] == 2'd3 ? 2'd2 : second[23:22];
    job.gap             = 4'(int'(second[27:24]) % 4);
    job.fill_time       = 4'(1 + int'(second[31:28]) % 6);
    job.evaluation_time = 4'(2 + int'(second[35:32]) % 8);
    if (job.status != STATUS_DONE) begin
      job.cost   = '0;
      job.scale  = '0;
      job.offset = '0;
      job.dx     = '0;
      job.dy     = '0;
    end
    if (job.status == STATUS_UNSUPPORTED) job.wcode = 2'd3;
    return job;
  endfunction

  // The result word of a job as the port returns it
  function automatic logic [63:0] result_of(job_t job);
    logic [63:0] word = '0;
    word[58:51] = job.tag;
    word[50:49] = job.status;
    if (job.status == STATUS_DONE) begin
      word[25:0]  = {1'b0, job.cost};
      word[35:26] = job.offset;
      word[42:36] = job.scale;
      word[45:43] = job.dx;
      word[48:46] = job.dy;
    end
    return word;
  endfunction

  // The consumer's pattern depends on the edge only
  function automatic logic ready_at(int edge_number);
    return int'(hash(template_key ^ 64'h5EED_0000_0000_0000 ^ 64'(edge_number)) % 8) < ready_share;
  endfunction

  // ==========================================================================
  // Case state and scoreboards
  // ==========================================================================

  typedef struct {
    int   edge_number;
    logic status_done;
    logic slot;
    logic taken_at_once;
  } load_t;

  bit          case_active  = 1'b0;
  bit          reset_case   = 1'b0;
  int          reset_edge   = 0;
  int          out_edge     = 0;
  job_t        expected        [2][$];
  job_t        accepted        [2][$];
  load_t       loads           [2][$];
  string       copy_errors     [2][$];
  int          transfers       [2];
  int          transfers_after [2];
  bit          taken_after_race [2];
  bit          last_valid      [2];
  bit          last_ready      [2];
  logic [63:0] last_data       [2];

  // ==========================================================================
  // Model of each copy's job queue and cost unit
  // ==========================================================================

  // Descriptors take the two slots alternately. The sequencer takes filled
  // jobs in descriptor order, one at a time through the evaluation, and the
  // cost unit holds its offer until best_ready. A slot is freed when its
  // result is accepted. The registered reset stage clears it all, and
  // descriptors wait while either stage is high.
  job_t slot_job         [2][2];
  bit   slot_valid       [2][2];
  bit   slot_filled      [2][2];
  bit   slot_taken       [2][2];
  int   fill_count       [2][2];
  int   next_number      [2];
  bit   write_slot       [2];
  bit   take_slot        [2];
  int   gap_count        [2];
  bit   evaluating       [2];
  bit   evaluation_slot  [2];
  int   evaluation_count [2];
  bit   offering         [2];
  bit   offer_slot       [2];
  job_t offer_job        [2];
  bit   epoch            [2];

  function automatic slot_info_t slot_view(int c, int s);
    slot_info_t info;
    job_t       job = slot_job[c][s];
    info.valid  = slot_valid[c][s];
    info.filled = slot_valid[c][s] & slot_filled[c][s];
    info.taken  = slot_valid[c][s] & slot_taken[c][s];
    info.status = (slot_filled[c][s] || job.status == STATUS_UNSUPPORTED) ? job.status : STATUS_DONE;
    info.wcode  = job.wcode;
    info.hcode  = job.hcode;
    info.lambda = job.lambda;
    info.tag    = job.tag;
    return info;
  endfunction

  function automatic void model_reset(int c);
    for (int s = 0; s < 2; s++) begin
      slot_valid[c][s]  = 1'b0;
      slot_filled[c][s] = 1'b0;
      slot_taken[c][s]  = 1'b0;
      fill_count[c][s]  = 0;
    end
    write_slot[c]       = 1'b0;
    take_slot[c]        = 1'b0;
    gap_count[c]        = 0;
    evaluating[c]       = 1'b0;
    evaluation_count[c] = 0;
    offering[c]         = 1'b0;
  endfunction

  function automatic void model_step(int c);
    bit   valid     = res_valid[c];
    bit   head      = head_slot[c];
    bit   entry     = write_slot[c];
    bit   free      = !slot_valid[c][entry];
    int   take      = int'(take_slot[c]);
    job_t job;

    if (rst[c]) begin
      model_reset(c);
      expected[c].delete();
      if (case_active && reset_case) epoch[c] = 1'b1;
      return;
    end

    // Release of the head
    if (head_release[c]) begin
      slot_valid[c][head]  = 1'b0;
      slot_filled[c][head] = 1'b0;
      slot_taken[c][head]  = 1'b0;
    end

    // Cost unit
    if (offering[c] && best_ready[c]) offering[c] = 1'b0;
    if (evaluating[c] && evaluation_count[c] > 0) evaluation_count[c]--;
    if (evaluating[c] && evaluation_count[c] == 0 && !offering[c]
        && (evaluation_slot[c] == head || valid)) begin
      offering[c]   = 1'b1;
      offer_slot[c] = evaluation_slot[c];
      offer_job[c]  = slot_job[c][evaluation_slot[c]];
      evaluating[c] = 1'b0;
    end

    // Sequencer
    if (slot_valid[c][take] && slot_filled[c][take] && !slot_taken[c][take]
        && (slot_job[c][take].status != STATUS_DONE || (!evaluating[c] && !offering[c]))) begin
      slot_taken[c][take] = 1'b1;
      if (slot_job[c][take].status == STATUS_DONE) begin
        evaluating[c]       = 1'b1;
        evaluation_slot[c]  = take_slot[c];
        evaluation_count[c] = int'(slot_job[c][take].evaluation_time);
      end
      take_slot[c] = !take_slot[c];
    end

    // Fills
    for (int s = 0; s < 2; s++) begin
      if (slot_valid[c][s] && !slot_filled[c][s]) begin
        if (fill_count[c][s] == 0) slot_filled[c][s] = 1'b1;
        else                       fill_count[c][s]--;
      end
    end

    // Descriptor
    if (free && !rst_early[c]) begin
      if (gap_count[c] > 0) begin
        gap_count[c]--;
      end else begin
        job                      = job_of(next_number[c]);
        job.after_reset          = epoch[c];
        slot_job[c][entry]       = job;
        slot_valid[c][entry]     = 1'b1;
        slot_filled[c][entry]    = job.status == STATUS_UNSUPPORTED;
        slot_taken[c][entry]     = 1'b0;
        fill_count[c][entry]     = int'(job.fill_time);
        expected[c].push_back(job);
        accepted[c].push_back(job);
        next_number[c]++;
        write_slot[c] = !write_slot[c];
        gap_count[c]  = int'(job_of(next_number[c]).gap);
      end
    end
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  function automatic string edge_name(int edge_number);
    if (!reset_case) return $sformatf("edge %0d", edge_number);
    return $sformatf("edge k%s", signed_text(longint'(edge_number) - longint'(reset_edge)));
  endfunction

  function automatic void copy_error(int c, int edge_number, string message);
    if (copy_errors[c].size() < COPY_ERRORS_MAX) copy_errors[c].push_back({edge_name(edge_number), ": ", message});
  endfunction

  // Names the job whose result a word is, or the job whose TAG it carries
  function automatic string describe(int c, logic [63:0] data);
    foreach (accepted[c][i]) begin
      if (result_of(accepted[c][i]) == data) begin
        string text = $sformatf("job %0d's result", accepted[c][i].number);
        if (reset_case && !accepted[c][i].after_reset) text = {text, ", accepted before the reset"};
        return text;
      end
    end
    foreach (accepted[c][i]) begin
      if (data[58:51] == accepted[c][i].tag) begin
        return $sformatf("TAG of job %0d with fields that are not its result", accepted[c][i].number);
      end
    end
    return "no job's result";
  endfunction

  function automatic void check_transfer(int c, int edge_number, logic [63:0] data);
    job_t job;
    transfers[c]++;
    if (reset_case && edge_number > out_edge) transfers_after[c]++;
    if (reset_case && edge_number == reset_edge + 1) taken_after_race[c] = 1'b1;
    if (expected[c].size() == 0) begin
      copy_error(c, edge_number, $sformatf("res_data 0x%016h (%s) taken with no job outstanding", data,
                                           describe(c, data)));
      return;
    end
    job = expected[c].pop_front();
    if (data != result_of(job)) begin
      copy_error(c, edge_number, $sformatf("res_data 0x%016h (%s), expected 0x%016h (job %0d)", data,
                                           describe(c, data), result_of(job), job.number));
    end
  endfunction

  // A result held at an edge must stay, unchanged, unless the copy's reset
  // had been seen at that edge
  function automatic bit hold_exempt(int c, int update_edge);
    return reset_case && update_edge >= reset_edge + c && update_edge <= out_edge;
  endfunction

  function automatic void monitor(int c, int edge_number);
    bit          valid = res_valid[c];
    bit          ready = res_ready[c];
    logic [63:0] data  = res_data[c];

    if (case_active) begin
      if (!last_valid[c] && valid) begin
        loads[c].push_back('{edge_number - 1, data[50:49] == STATUS_DONE, head_slot[c], ready});
      end

      if (last_valid[c] && !last_ready[c] && !hold_exempt(c, edge_number - 1)) begin
        if (!valid) begin
          copy_error(c, edge_number, $sformatf("res_valid fell without a transfer, holding 0x%016h", last_data[c]));
        end else if (data != last_data[c]) begin
          copy_error(c, edge_number, $sformatf("res_data changed from 0x%016h to 0x%016h without a transfer",
                                               last_data[c], data));
        end
      end

      if (reset_case && edge_number >= reset_edge + 2 && edge_number <= out_edge) begin
        if (valid) begin
          copy_error(c, edge_number, $sformatf("res_valid high in reset with res_ready %0d, res_data 0x%016h (%s)",
                                               ready, data, describe(c, data)));
        end
      end else if (valid && ready) begin
        check_transfer(c, edge_number, data);
      end
    end

    last_valid[c] = valid;
    last_ready[c] = ready;
    last_data[c]  = data;
  endfunction

  // Monitors sample before the edge, then each model takes its next state.
  // The models drive their copy through nonblocking assignments, as a
  // register would.
  always @(posedge clk) begin
    int edge_number;
    edge_number = int'(($time - origin) / CLK_PERIOD);

    for (int c = 0; c < 2; c++) monitor(c, edge_number);
    if (case_active && (!reset_case || edge_number <= reset_edge)
        && (res_valid[0] != res_valid[1] || res_data[0] != res_data[1] || head_slot[0] != head_slot[1])) begin
      copy_error(0, edge_number, "the copies differ before the reset");
    end

    for (int c = 0; c < 2; c++) begin
      model_step(c);
      for (int s = 0; s < 2; s++) slot_info[c][s] <= slot_view(c, s);
      best_valid[c]  <= offering[c];
      best_slot[c]   <= offer_slot[c];
      best_cost[c]   <= offer_job[c].cost;
      best_scale[c]  <= offer_job[c].scale;
      best_offset[c] <= offer_job[c].offset;
      best_dx[c]     <= offer_job[c].dx;
      best_dy[c]     <= offer_job[c].dy;
      res_ready[c]   <= ready_at(edge_number + 1);
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  typedef struct {
    string name;
    mix_t  mask;
  } subset_t;

  localparam int NAMED_SUBSETS = 4;

  function automatic subset_t named_subset(int index);
    case (index)
      0:       return '{"valid_late", field_mask("res_valid")};
      1:       return '{"word_late", field_mask("res_word")};
      2:       return '{"stage3_late", field_mask("reset_stage3")};
      default: return '{"valid_stage3_late", field_mask("res_valid") | field_mask("reset_stage3")};
    endcase
  endfunction

  function automatic subset_t random_subset(int number);
    subset_t subset;
    int      share = 1 + subset_random(3);
    subset.mask = '0;
    for (int bit_index = 0; bit_index < MIX_BITS; bit_index++) subset.mask[bit_index] = subset_random(4) < share;
    subset.name = $sformatf("random_%0d", number);
    return subset;
  endfunction

  function automatic void set_template(int template_index, int seed);
    template_key = hash(64'(seed) * 64'h0000_0001_0000_0061 + 64'(template_index));
    case (template_index)
      0:       begin error_share = 3; ready_share = 4; end
      1:       begin error_share = 2; ready_share = 6; end
      default: begin error_share = 4; ready_share = 3; end
    endcase
  endfunction

  // Run statistics
  int    random_subsets  = 12;
  int    cases_run       [TEMPLATES];
  int    cases_at_load   [TEMPLATES];
  int    cases_taken     [TEMPLATES];
  int    cases_failed    [TEMPLATES];
  string failed_edges    [TEMPLATES];
  int    last_failed_edge[TEMPLATES];
  int    window_first    [TEMPLATES];
  int    window_last     [TEMPLATES];
  int    field_differed  [string];
  int    field_mixed     [string];
  int    failures        = 0;
  int    window_failures = 0;

  `include "reset_race.svh"

  // Both copies from reset, with the sender and the scoreboard cleared.
  // Edge 1 is the first edge after the pins rise.
  task automatic start_case(int k);
    @(posedge clk);
    #(CLK_PERIOD / 2);
    case_active = 1'b0;
    for (int c = 0; c < 2; c++) begin
      rst_n[c]     = 1'b0;
      res_ready[c] = 1'b0;
      next_number[c]     = 0;
      epoch[c]           = 1'b0;
      transfers[c]       = 0;
      transfers_after[c] = 0;
      taken_after_race[c] = 1'b0;
      last_valid[c]      = 1'b0;
      last_ready[c]      = 1'b0;
      last_data[c]       = '0;
      expected[c].delete();
      accepted[c].delete();
      loads[c].delete();
      copy_errors[c].delete();
    end
    #(CORE_RESET);
    origin = $time - CLK_PERIOD / 2;
    for (int c = 0; c < 2; c++) rst_n[c] = 1'b1;
    reset_case  = k > 0;
    reset_edge  = k;
    case_active = 1'b1;
  endtask

  task automatic drive_reset(int k, mix_t mask, output mix_t differed);
    #(origin + longint'(k) * CLK_PERIOD - SKEW - $time);
    rst_n[0] = 1'b0;
    #(2 * SKEW);
    rst_n[1] = 1'b0;
    #(SKEW);
    differed = register_value(0) ^ register_value(1);
    mix(mask);
    #(CORE_RESET - SKEW);
    rst_n[0] = 1'b1;
    rst_n[1] = 1'b1;
  endtask

  task automatic check_copy(int c);
    string who = "mixed copy";
    if (c == 1) who = "late copy";
    if (!reset_case && transfers[c] < WINDOW_LOADS) begin
      fail($sformatf("%s: %0d transfers without a reset", who, transfers[c]));
    end
    if (reset_case && transfers_after[c] < 2) begin
      fail($sformatf("%s: %0d transfers after the reset", who, transfers_after[c]));
    end
    foreach (copy_errors[c][i]) fail($sformatf("%s: %s", who, copy_errors[c][i]));
  endtask

  // One case, with the reset at edge k, or none for k = 0
  task automatic run_case(int template_index, int k, subset_t subset, bit check_late);
    mix_t   differed = '0;
    mix_t   mixed_differed;
    int     end_edge = REFERENCE_EDGES;
    longint rise_time;

    case_failures = 0;
    case_mixed    = "";
    start_case(k);
    if (reset_case) begin
      rise_time = origin + longint'(k) * CLK_PERIOD + SKEW + CORE_RESET;
      out_edge  = int'((rise_time - origin + CLK_PERIOD - 1) / CLK_PERIOD) + OUT_OF_RESET_EDGES;
      end_edge  = out_edge + AFTER_RESET_EDGES;
      drive_reset(k, subset.mask, differed);
    end
    #(origin + longint'(end_edge) * CLK_PERIOD + CLK_PERIOD / 2 - $time);
    case_active = 1'b0;

    mixed_differed = differed & subset.mask;
    if (mixed_differed != '0) case_mixed = field_list(mixed_differed);
    check_copy(0);
    if (check_late) check_copy(1);

    // Counts
    cases_run[template_index]++;
    if (reset_case) begin
      foreach (loads[1][i]) begin
        if (loads[1][i].edge_number == k) cases_at_load[template_index]++;
      end
      if (taken_after_race[0]) cases_taken[template_index]++;
      foreach (field_names[i]) begin
        string name = field_names[i];
        if ((differed & field_bits(i)) != '0)       field_differed[name] += 1;
        if ((mixed_differed & field_bits(i)) != '0) field_mixed[name]    += 1;
      end
    end
    if (case_failures > 0) begin
      failures++;
      cases_failed[template_index]++;
      if (reset_case && last_failed_edge[template_index] != k) begin
        failed_edges[template_index]     = {failed_edges[template_index], $sformatf(" %0d", k)};
        last_failed_edge[template_index] = k;
      end
    end
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  function automatic bit all_covered(int covered [6]);
    foreach (covered[i]) begin
      if (covered[i] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The reference run without a reset finds the result loads. The window
  // starts one edge before the second load, so that the register already
  // holds an earlier job's result, and ends two edges after the load that
  // completes the mix of done and error results, of both slots and of
  // results taken at once and held.
  task automatic sweep(int template_index, int seed);
    subset_t none = '{"none", '0};
    load_t   window_loads [$];
    int      covered [6];
    int      first;
    int      last = 0;

    set_template(template_index, seed);
    case_text = $sformatf("template %0d, reference run", template_index);
    case_key  = $sformatf("template %0d | reference", template_index);
    run_case(template_index, 0, none, 1'b1);

    foreach (covered[i]) covered[i] = 0;
    if (loads[1].size() < 2) begin
      $display("ERROR template %0d: %0d result loads in the reference run", template_index, loads[1].size());
      window_failures++;
      return;
    end
    first = loads[1][1].edge_number - 1;
    for (int i = 1; i < loads[1].size(); i++) begin
      load_t load = loads[1][i];
      window_loads.push_back(load);
      covered[0] += load.status_done;
      covered[1] += !load.status_done;
      covered[2] += !load.slot;
      covered[3] += load.slot;
      covered[4] += load.taken_at_once;
      covered[5] += !load.taken_at_once;
      if (window_loads.size() >= WINDOW_LOADS && all_covered(covered)) begin
        last = load.edge_number + 2;
        break;
      end
    end
    window_first[template_index] = first;
    window_last[template_index]  = last;
    $display("template %0d: error share %0d/8, ready share %0d/8, window edges %0d to %0d, %0d loads: %s",
             template_index, error_share, ready_share, first, last, window_loads.size(),
             $sformatf("%0d done, %0d error, %0d in slot 0, %0d in slot 1, %0d taken at once, %0d held",
                       covered[0], covered[1], covered[2], covered[3], covered[4], covered[5]));
    foreach (window_loads[i]) begin
      load_t load = window_loads[i];
      string kind   = "error";
      string taking = "held";
      if (load.status_done) kind = "done";
      if (load.taken_at_once) taking = "taken at once";
      $display("  load at edge %0d: %s, slot %0d, %s", load.edge_number, kind, load.slot, taking);
    end
    if (last == 0) begin
      $display("ERROR template %0d: the reference run holds no window with every kind of result load",
               template_index);
      window_failures++;
      return;
    end

    for (int k = first; k <= last; k++) begin
      for (int number = 0; number < 1 + NAMED_SUBSETS + random_subsets; number++) begin
        subset_t subset;
        if (number == 0)                  subset = none;
        else if (number <= NAMED_SUBSETS) subset = named_subset(number - 1);
        else                              subset = random_subset(number - NAMED_SUBSETS);
        case_text = $sformatf("template %0d, edge k = %0d, subset %s (mask %h)", template_index, k, subset.name,
                              subset.mask);
        case_key  = $sformatf("template %0d | %s", template_index,
                              number > NAMED_SUBSETS ? string'("random") : subset.name);
        run_case(template_index, k, subset, number == 0);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    automatic int seed = 1;
    int    total;
    int    at_load;
    string line;

    for (int c = 0; c < 2; c++) begin
      rst_n[c] = 1'b0;
      model_reset(c);
      epoch[c]           = 1'b0;
      evaluation_slot[c] = 1'b0;
      offer_slot[c]      = 1'b0;
      offer_job[c]       = '0;
      next_number[c]     = 0;
      for (int s = 0; s < 2; s++) slot_job[c][s] = '0;
    end
    if ($value$plusargs("seed=%d", seed)) subset_state ^= longint'(seed) * 64'h1000_0000_01B3;
    void'($value$plusargs("random_subsets=%d", random_subsets));
    foreach (field_names[i]) begin
      field_differed[field_names[i]] = 0;
      field_mixed[field_names[i]]    = 0;
    end
    for (int t = 0; t < TEMPLATES; t++) begin
      cases_run[t]     = 0;
      cases_at_load[t] = 0;
      cases_taken[t]   = 0;
      failed_edges[t]     = "";
      last_failed_edge[t] = 0;
      cases_failed[t]  = 0;
    end

    for (int t = 0; t < TEMPLATES; t++) sweep(t, seed);

    // Summary
    $display("");
    $display("template %8s %8s %9s %9s %7s", "edges", "cases", "at load", "taken k+1", "failed");
    total   = 0;
    at_load = 0;
    for (int t = 0; t < TEMPLATES; t++) begin
      line = $sformatf("%0d to %0d", window_first[t], window_last[t]);
      $display("%-8d %8s %8d %9d %9d %7d", t, line, cases_run[t], cases_at_load[t], cases_taken[t], cases_failed[t]);
      total   += cases_run[t];
      at_load += cases_at_load[t];
    end
    $display("");
    $display("cases in which each register differed between the copies at edge k, and in which it also was mixed:");
    foreach (field_names[i]) begin
      automatic int differed = field_differed[field_names[i]];
      automatic int mixed    = field_mixed[field_names[i]];
      $display("  differed %6d  mixed %6d  %s", differed, mixed, field_names[i]);
    end
    $display("");
    if (failures > 0) begin
      for (int t = 0; t < TEMPLATES; t++) begin
        if (failed_edges[t] != "") $display("template %0d failed at edges k =%s", t, failed_edges[t]);
      end
      $display("");
      $display("failed cases by template and subset, with the first failure:");
      foreach (failure_count[key]) $display("  %s | %0d | %s", key, failure_count[key], failure_example[key]);
    end

    if (failures == 0 && window_failures == 0 && total > 0 && at_load > 0) begin
      $display("RESULT PASS %0d cases, %0d with a result load at edge k, seed %0d", total, at_load, seed);
      $finish;
    end else begin
      $display("RESULT FAIL %0d of %0d cases failed, %0d with a result load at edge k, %0d %s, seed %0d", failures,
               total, at_load, window_failures, "templates without a window", seed);
      $fatal(1);
    end
  end

endmodule
