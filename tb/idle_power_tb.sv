// ----------------------------------------------------------------------------
// idle_power_tb.sv   Idle activity stimulus of a routed netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module idle_power_tb;

  import lic_model_pkg::*;
  import lic_tb_pkg::*;

  string stop_after = "";

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime   CLK_HALF      = 0.400;
  localparam realtime   PCLK_HALF     = 2.000;
  localparam realtime   PCLK_START    = 1.301;
  localparam realtime   RESET_LENGTH  = 40.0;
  localparam realtime   SETTLE        = 0.100;
  localparam int        IDLE_CYCLES   = 20000;
  localparam int        POLL_CYCLES   = 1250;
  localparam int        JOB_LIMIT     = 20000;
  localparam int        APB_LIMIT     = 64;

  localparam bit [11:0] CTRL_ADDRESS   = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] RATE_ADDRESS   = 12'h040;
  localparam bit [31:0] STATUS_IDLE    = 32'h0000_0001;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         pclk      = 1'b0;
  logic         rst_n     = 1'b0;
  logic         presetn   = 1'b0;

  logic         ref_valid = 1'b0;
  wire          ref_ready;
  logic [127:0] ref_data  = '0;
  logic         cur_valid = 1'b0;
  wire          cur_ready;
  logic [127:0] cur_data  = '0;
  logic         job_valid = 1'b0;
  wire          job_ready;
  logic [63:0]  job_data  = '0;
  wire          res_valid;
  logic         res_ready = 1'b1;
  wire  [63:0]  res_data;

  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [11:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  logic [3:0]   pstrb     = '0;
  logic [2:0]   pprot     = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  wire  [19:0]  scan_out;

  lic_refine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .cur_valid (cur_valid),
    .cur_ready (cur_ready),
    .cur_data  (cur_data),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_data  (job_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint cycle = 0;

  initial forever #(CLK_HALF) clk = ~clk;

  // pclk edges fall on odd picoseconds and clk edges on even ones.
  initial begin
    #(PCLK_START) pclk = 1'b1;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    $display("idle_power: ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Signals change at the falling pclk edge, and the address and data stay
  // on the bus after an access so that they do not toggle while idle.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;

    @(negedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    pstrb   <= 4'hf;
    pprot   <= 3'b001;
    @(negedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < APB_LIMIT);
    read_data = prdata;
    error     = pslverr;
    if (pready !== 1'b1) report_error($sformatf("no pready after %0d pclk cycles at 0x%03h", waits, address));
    @(negedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    logic [31:0] read_data;
    logic        error;

    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) report_error($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value);
    logic [31:0] read_data;
    logic        error;

    apb_access(1'b0, address, '0, read_data, error);
    if (error !== 1'b0 || read_data !== value) begin
      report_error($sformatf("read of 0x%03h gave 0x%08h pslverr %b, expected 0x%08h", address, read_data,
                             error, value));
    end
  endtask

  // ==========================================================================
  // Job ports
  // ==========================================================================

  // Inputs change at the falling clk edge. A handshake is judged a little
  // after it, once the netlist has settled, and completes at the next rising
  // edge.
  bit [127:0] ref_beats [$];
  bit [127:0] cur_beats [$];
  longint     job_start;
  longint     job_end;
  bit [63:0]  job_result;

  task automatic send_descriptor(input bit [63:0] descriptor);
    int waits;

    @(negedge clk);
    job_valid <= 1'b1;
    job_data  <= descriptor;
    job_start  = cycle + 1;
    waits      = 0;
    forever begin
      #(SETTLE);
      if (job_ready === 1'b1 || waits >= JOB_LIMIT) break;
      @(negedge clk);
      waits++;
    end
    @(negedge clk);
    job_valid <= 1'b0;
  endtask

  task automatic send_ref_beats();
    int index;
    int waits;

    index = 0;
    waits = 0;
    @(negedge clk);
    while (index < ref_beats.size() && waits < JOB_LIMIT) begin
      ref_valid <= 1'b1;
      ref_data  <= ref_beats[index];
      #(SETTLE);
      if (ref_ready === 1'b1) index++;
      @(negedge clk);
      waits++;
    end
    ref_valid <= 1'b0;
  endtask

  task automatic send_cur_beats();
    int index;
    int waits;

    index = 0;
    waits = 0;
    @(negedge clk);
    while (index < cur_beats.size() && waits < JOB_LIMIT) begin
      cur_valid <= 1'b1;
      cur_data  <= cur_beats[index];
      #(SETTLE);
      if (cur_ready === 1'b1) index++;
      @(negedge clk);
      waits++;
    end
    cur_valid <= 1'b0;
  endtask

  task automatic take_result();
    int waits;

    waits = 0;
    forever begin
      @(negedge clk);
      #(SETTLE);
      if (res_valid === 1'b1 && res_ready === 1'b1) break;
      if (++waits >= JOB_LIMIT) begin
        report_error("no result");
        break;
      end
    end
    job_result = res_data;
    @(posedge clk);
    job_end = cycle;
  endtask

  // Runs one job through all four ports and checks its result against the
  // model. The latency counts the rising edges from the first one with
  // job_valid high to the one that takes the result.
  task automatic run_job(input tb_job job);
    ref_beats = job.ref_beats;
    cur_beats = job.cur_beats;
    fork
      send_descriptor(job.descriptor);
      send_ref_beats();
      send_cur_beats();
      take_result();
    join
    if (job_result !== job.expected) begin
      report_error($sformatf("%s: result %s, expected %s", job.text(), result_text(job_result),
                             result_text(job.expected)));
    end else begin
      results_checked++;
    end
    $display("idle_power: %s, %0d cycles from job_valid to result, %s", job.text(), job_end - job_start,
             result_text(job_result));
    @(negedge clk);
  endtask

  function automatic tb_job new_job(int tag);
    lic_job model;
    tb_job  job;

    model        = new(2, 2);
    model.mvx    = random_range(-2048, 2047);
    model.mvy    = random_range(-2048, 2047);
    model.lambda = random_range(0, 64);
    model.tag    = tag;
    window_texture(model, random_range(300, 700), random_range(150, 300));
    steer(model, random_range(-3, 3), random_range(-3, 3), random_range(32, 100), random_range(-150, 150),
          random_range(0, 20));
    job = new(model);
    job.number = tag;
    job.prepare(rate_shadow);
    return job;
  endfunction

  // ==========================================================================
  // Idle windows
  // ==========================================================================

  task automatic idle_window(input string path, input bit poll);
    longint start;

    start = cycle;
    $display("idle_power: window %s from %0.3f ns, cycle %0d", path, $realtime, cycle);
    fork
      begin
        repeat (IDLE_CYCLES) @(negedge clk);
      end
      if (poll) begin
        for (int read = 0; read < IDLE_CYCLES / POLL_CYCLES; read++) begin
          while (cycle < start + longint'(read) * POLL_CYCLES) @(negedge clk);
          apb_expect(STATUS_ADDRESS, STATUS_IDLE);
        end
      end
    join
    $display("idle_power: window %s to %0.3f ns, cycle %0d", path, $realtime, cycle);

    // A run that writes one window's activity ends with that window
    if (path == stop_after) begin
      $display("idle_power: stopped after %s", path);
      $finish;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string window_file [2];
    int    seed;
    tb_job job;

    seed = 1;
    window_file[0] = "window1";
    window_file[1] = "window2";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stop_after=%s", stop_after));
    random_seed(longint'(seed));

    // Both resets, the rate table and ENABLE
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    for (int i = 0; i < CANDIDATES; i++) begin
      rate_shadow[i] = random_range(0, 4095);
      apb_write(RATE_ADDRESS + 12'(4 * i), 32'(rate_shadow[i]));
    end
    apb_write(CTRL_ADDRESS, 32'h1);
    apb_expect(STATUS_ADDRESS, STATUS_IDLE);

    // One job, then the windows, then one more job to show that it wakes
    run_job(new_job(1));
    idle_window(window_file[0], 1'b0);
    idle_window(window_file[1], 1'b1);
    run_job(new_job(2));
    apb_expect(STATUS_ADDRESS, STATUS_IDLE);

    $display("idle_power: %0d results checked, %0d errors, %0d cycles", results_checked, errors, cycle);
    if (errors == 0 && results_checked == 2) $display("idle_power: PASS");
    else $display("idle_power: FAIL");
    $finish;
  end

endmodule
