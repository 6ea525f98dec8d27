// Crossing order testbench
`timescale 1ns/1ps

module crossing_tb;

  // Synchronized signals that a run can make one receiving edge late
  localparam int SIGNALS = 9;
  localparam int LATE_ACK = 0;
  localparam int LATE_ACTIVE = 1;
  localparam int LATE_CORE_HOLD = 2;
  localparam int LATE_CORE_PHASE = 3;
  localparam int LATE_CORE_ANSWER = 4;
  localparam int LATE_REQUEST = 5;
  localparam int LATE_APB_HOLD = 6;
  localparam int LATE_APB_PHASE = 7;
  localparam int LATE_APB_ANSWER = 8;
  string signal_names [SIGNALS] = '{"ack", "active", "core_hold", "core_phase", "core_answer",
                                    "request", "apb_hold", "apb_phase", "apb_answer"};

  localparam int STREAM = 4;
  localparam logic [11:0] STREAM_BLOCK = 12'h100;
  localparam logic [11:0] REG_START = STREAM_BLOCK + 12'h018;
  localparam logic [11:0] REG_STATUS = STREAM_BLOCK + 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h200;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  always #0.588 clk_core = ~clk_core;

  initial begin
    #3.301;
    forever #5.0 pclk = ~pclk;
  end

  // Block under test: the APB side and the crossing, wired as in the top level
  logic core_rst;
  logic apb_rst;
  logic [5:0] start_accept;
  logic [5:0] cfg_indirect;
  logic [11:0] cfg_source;
  logic [65:0] cfg_base;
  logic [383:0] cfg_count;
  logic [383:0] cfg_stride;
  logic [5:0] stream_busy;
  logic [5:0] done_event;
  logic [5:0] abort_event;
  logic core_reset_seen;
  logic start_blocked;
  logic [5:0] start;
  logic [65:0] desc_base;
  logic [383:0] desc_count;
  logic [383:0] desc_stride;
  logic [5:0] desc_indirect;
  logic [11:0] desc_source;
  logic [5:0] desc_serving;
  logic [17:0] desc_consumer;
  logic [5:0] active = '0;
  logic [5:0] done;

  smi_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  smi_apb_regs #(.ROB_ENTRIES(12)) u_apb (
    .pclk (pclk), .presetn (presetn), .test_mode (1'b0),
    .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr), .pwdata (pwdata),
    .prdata (prdata), .pready (pready), .pslverr (pslverr), .irq (irq),
    .apb_rst (apb_rst), .start_accept (start_accept),
    .cfg_indirect (cfg_indirect), .cfg_source (cfg_source), .cfg_base (cfg_base),
    .cfg_count (cfg_count), .cfg_stride (cfg_stride),
    .stream_busy (stream_busy), .done_event (done_event), .abort_event (abort_event),
    .core_reset_seen (core_reset_seen), .start_blocked (start_blocked)
  );

  smi_cdc u_cdc (
    .pclk (pclk), .apb_rst (apb_rst), .start_accept (start_accept),
    .stream_busy (stream_busy), .done_event (done_event), .abort_event (abort_event),
    .core_reset_seen (core_reset_seen), .start_blocked (start_blocked),
    .cfg_indirect (cfg_indirect), .cfg_source (cfg_source), .cfg_base (cfg_base),
    .cfg_count (cfg_count), .cfg_stride (cfg_stride),
    .clk_core (clk_core), .core_rst (core_rst), .start (start),
    .desc_base (desc_base), .desc_count (desc_count), .desc_stride (desc_stride),
    .desc_indirect (desc_indirect), .desc_source (desc_source),
    .desc_serving (desc_serving), .desc_consumer (desc_consumer),
    .active (active), .done (done)
  );

  // Stand-in for the streams: each runs for a set number of clk_core cycles
  int run_cycles = 20;
  int remaining [6] = '{default: 0};
  int takes = 0;
  longint core_cycle = 0;
  longint take_cycle = 0;

  always_comb begin
    for (int s = 0; s < 6; s++) done[s] = active[s] && remaining[s] == 0;
  end

  always @(posedge clk_core) begin
    for (int s = 0; s < 6; s++) begin
      if (core_rst) begin
        active[s] <= 1'b0;
      end else if (start[s]) begin
        active[s] <= 1'b1;
        remaining[s] <= run_cycles;
      end else if (done[s]) begin
        active[s] <= 1'b0;
      end else if (active[s]) begin
        remaining[s] <= remaining[s] - 1;
      end
    end
    core_cycle++;
    if (!core_rst && start[STREAM]) begin
      takes++;
      take_cycle = core_cycle;
    end
  end

  // Late copies of every synchronizer output, one receiving edge behind
  logic [5:0] ack_late;
  logic [5:0] active_late;
  logic [2:0] core_handshake_late;
  logic [5:0] request_late;
  logic [2:0] apb_handshake_late;

  always @(posedge pclk) begin
    ack_late <= u_cdc.u_ack_sync.sync_stage2;
    active_late <= u_cdc.u_active_sync.sync_stage2;
    core_handshake_late <= u_cdc.u_core_reset_sync.sync_stage2;
  end

  always @(posedge clk_core) begin
    request_late <= u_cdc.u_request_sync.sync_stage2;
    apb_handshake_late <= u_cdc.u_apb_reset_sync.sync_stage2;
  end

  // Route each chosen signal through its late copy
  task automatic set_late(input logic [SIGNALS-1:0] late);
    if (late[LATE_ACK]) force u_cdc.ack_pclk = ack_late; else release u_cdc.ack_pclk;
    if (late[LATE_ACTIVE]) force u_cdc.active_pclk = active_late; else release u_cdc.active_pclk;
    if (late[LATE_CORE_HOLD]) force u_cdc.core_hold_pclk = core_handshake_late[0]; else release u_cdc.core_hold_pclk;
    if (late[LATE_CORE_PHASE]) force u_cdc.core_phase_pclk = core_handshake_late[1]; else release u_cdc.core_phase_pclk;
    if (late[LATE_CORE_ANSWER]) force u_cdc.core_answer_pclk = core_handshake_late[2]; else release u_cdc.core_answer_pclk;
    if (late[LATE_REQUEST]) force u_cdc.request_core = request_late; else release u_cdc.request_core;
    if (late[LATE_APB_HOLD]) force u_cdc.apb_hold_core = apb_handshake_late[0]; else release u_cdc.apb_hold_core;
    if (late[LATE_APB_PHASE]) force u_cdc.apb_phase_core = apb_handshake_late[1]; else release u_cdc.apb_phase_core;
    if (late[LATE_APB_ANSWER]) force u_cdc.apb_answer_core = apb_handshake_late[2]; else release u_cdc.apb_answer_core;
  endtask

  function automatic string late_names(logic [SIGNALS-1:0] late);
    string text = "";
    for (int i = 0; i < SIGNALS; i++)
      if (late[i]) text = {text, text == "" ? "" : "+", signal_names[i]};
    return text == "" ? "none" : text;
  endfunction

  // Reporting
  int errors = 0;
  int cases = 0;
  string case_name = "";
  int case_errors = 0;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    $display("ERROR %s: %s", case_name, message);
  endfunction

  // APB access, changed on the falling edge and sampled on the rising edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit refused);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (!pready);
    read_data = prdata;
    refused = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_refused = 1'b0);
    logic [31:0] unused;
    bit refused;
    apb(1'b1, address, data, unused, refused);
    if (refused !== expect_refused)
      fail($sformatf("write to %h: pslverr %0d, expected %0d", address, refused, expect_refused));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit refused;
    apb(1'b0, REG_STATUS, '0, status, refused);
  endtask

  task automatic program_stream();
    for (int k = 0; k < 4; k++) write_reg(STREAM_BLOCK + 12'h008 + 12'(4 * k), 32'h1);
  endtask

  // Start with both domains reset and the two answer flops, which have no reset, at random values
  task automatic power_up(input logic [SIGNALS-1:0] late);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    u_cdc.apb_answer = 1'($urandom);
    u_cdc.core_answer = 1'($urandom);
    set_late(late);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (12) @(posedge pclk);
    takes = 0;
  endtask

  // Poll STATUS until BUSY clears
  task automatic wait_idle(input int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] && polls < limit);
    if (status[0]) fail($sformatf("stream still BUSY after %0d polls", polls));
  endtask

  // Retry a START until the APB side takes it
  task automatic start_when_allowed(input string what);
    logic [31:0] unused;
    bit refused;
    int tries;
    tries = 0;
    do begin
      apb(1'b1, REG_START, 32'h1, unused, refused);
      tries++;
    end while (refused && tries < 20);
    if (refused) fail($sformatf("%s: START refused 20 times", what));
  endtask

  // Run a short stream to its end and expect exactly one more take and DONE
  task automatic run_to_done(input string what);
    logic [31:0] status;
    int taken_before;
    taken_before = takes;
    run_cycles = 20;
    write_reg(REG_START, 32'h1);
    wait_idle(40, status);
    if (status[2:1] !== 2'b01) fail($sformatf("%s: DONE %0d ABORTED %0d after a full run", what, status[1], status[2]));
    if (takes != taken_before + 1) fail($sformatf("%s: %0d takes for one START", what, takes - taken_before));
    write_reg(REG_STATUS, 32'h6);
  endtask

  // Place an event phase clk_core edges after a pclk edge
  task automatic align(input int phase);
    @(posedge pclk);
    repeat (phase) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  // A one-cycle core reset while the second START of the stream runs (request 0, acknowledge 1).
  // The stream must end without DONE, read ABORTED, and a START taken at once afterwards must run alone.
  task automatic core_reset_second_start(input logic [SIGNALS-1:0] late, input int phase);
    logic [31:0] status;
    power_up(late);
    program_stream();
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    run_to_done("first START");
    run_cycles = 100000;
    write_reg(REG_START, 32'h1);
    repeat (4) @(posedge pclk);
    if (takes != 2 || !active[STREAM]) fail("second START not running");

    align(phase);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // Take a START as soon as the APB side allows, and hold it running
    run_cycles = 400;
    start_when_allowed("START after the core reset");
    repeat (6) @(posedge pclk);
    read_status(status);
    if (status[1]) fail("DONE set for a stream that the core reset killed");
    if (!status[2]) fail("ABORTED not set for a stream that the core reset killed");
    if (!irq) fail("irq low with ABORTED set and enabled");
    if (takes != 3) fail($sformatf("%0d takes after the core reset, expected 3", takes));
    write_reg(REG_STATUS, 32'h6);
    wait_idle(40, status);
    if (status[2:1] !== 2'b01) fail($sformatf("START after the core reset: DONE %0d ABORTED %0d", status[1], status[2]));
    write_reg(REG_STATUS, 32'h6);
    run_to_done("START after the core reset");
  endtask

  // An APB reset with the stream idle and both toggles at 1.
  // The core must not take a start, and a START taken at once afterwards must run alone and without early DONE.
  task automatic apb_reset_idle(input logic [SIGNALS-1:0] late, input int phase);
    logic [31:0] status;
    power_up(late);
    program_stream();
    run_to_done("first START");

    align(phase);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;

    program_stream();
    run_cycles = 400;
    start_when_allowed("START after the APB reset");
    repeat (6) @(posedge pclk);
    read_status(status);
    if (status[2:1] !== 2'b00) fail($sformatf("DONE %0d ABORTED %0d while the new START runs", status[1], status[2]));
    if (takes != 2) fail($sformatf("%0d takes after the APB reset, expected 2", takes));
    wait_idle(40, status);
    if (status[2:1] !== 2'b01) fail($sformatf("START after the APB reset: DONE %0d ABORTED %0d", status[1], status[2]));
    write_reg(REG_STATUS, 32'h6);
    run_to_done("second START after the APB reset");
  endtask

  // An APB reset while the stream runs. It keeps BUSY, refuses descriptor writes and START, and ends
  // without DONE. A START once BUSY clears runs alone.
  task automatic apb_reset_running(input logic [SIGNALS-1:0] late, input int phase);
    logic [31:0] status;
    power_up(late);
    program_stream();
    run_to_done("first START");
    run_cycles = 300;
    write_reg(REG_START, 32'h1);
    repeat (4) @(posedge pclk);

    align(phase);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;

    read_status(status);
    if (!status[0]) fail("stream reads idle after the APB reset while it runs");
    write_reg(STREAM_BLOCK + 12'h008, 32'h1, 1'b1);
    write_reg(REG_START, 32'h1, 1'b1);
    wait_idle(60, status);
    if (status[2:1] !== 2'b00) fail($sformatf("stream that ran through the APB reset: DONE %0d ABORTED %0d", status[1], status[2]));
    if (takes != 2) fail($sformatf("%0d takes through the APB reset, expected 2", takes));
    program_stream();
    run_to_done("START after the stream ended");
  endtask

  // A one-cycle core reset placed offset clk_core edges after the core takes a 30-cycle stream, so that
  // it falls before, at or after the stream's end. Exactly one of DONE and ABORTED must be set.
  task automatic core_reset_near_end(input logic [SIGNALS-1:0] late, input int offset);
    logic [31:0] status;
    power_up(late);
    program_stream();
    run_to_done("first START");
    run_cycles = 30;
    write_reg(REG_START, 32'h1);
    wait (takes == 2);
    do @(negedge clk_core); while (core_cycle < take_cycle + offset);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    repeat (12) @(posedge pclk);
    read_status(status);
    if (status[0]) fail("stream reads BUSY after the core reset");
    if (status[2:1] !== 2'b01 && status[2:1] !== 2'b10)
      fail($sformatf("DONE %0d ABORTED %0d for a stream that ended near the core reset", status[1], status[2]));
    if (offset <= 28 && status[1]) fail("DONE set for a stream that the core reset killed");
    write_reg(REG_STATUS, 32'h6);
    run_to_done("START after the core reset");
    if (takes != 3) fail($sformatf("%0d takes in all, expected 3", takes));
  endtask

  // Count the pclk edges from the rise of rst_core_n to the first edge that accepts a START, over
  // several reset lengths. The interface allows 9, or 11 with synchronizers resolving late.
  int worst_on_time = 0;
  int worst_late = 0;
  bit blocked_since_reset = 1'b0;

  always @(posedge pclk) if (start_blocked) blocked_since_reset <= 1'b1;

  task automatic start_after_core_reset(input logic [SIGNALS-1:0] late, input int phase);
    int edges;
    int limit;
    limit = late == '0 ? 9 : 11;
    power_up(late);
    program_stream();
    for (int low_cycles = 1; low_cycles <= 36; low_cycles += 7) begin
      align(phase);
      blocked_since_reset = 1'b0;
      rst_core_n = 1'b0;
      repeat (low_cycles) @(negedge clk_core);
      rst_core_n = 1'b1;
      edges = 0;
      do begin
        @(posedge pclk);
        edges++;
      end while ((!blocked_since_reset || start_blocked) && edges < 40);
      if (edges > limit)
        fail($sformatf("START refused for %0d pclk edges after a core reset of %0d cycles, limit %0d",
                       edges, low_cycles, limit));
      if (late == '0 && edges > worst_on_time) worst_on_time = edges;
      if (late != '0 && edges > worst_late) worst_late = edges;
      repeat (4) @(posedge pclk);
    end
  endtask

  // Sweep every set of late signals over clk_core phases
  initial begin
    int phases = 9;
    int first_mask = 0;
    int last_mask = (1 << SIGNALS) - 1;
    string only = "";
    int failed_cases = 0;
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("first=%d", first_mask));
    void'($value$plusargs("last=%d", last_mask));
    void'($value$plusargs("case=%s", only));
    $display("crossing: late-signal sets %0d to %0d, %0d phases", first_mask, last_mask, phases);

    for (int kind = 0; kind < 5; kind++) begin
      int kind_failed;
      string kind_name;
      kind_failed = 0;
      kind_name = kind == 0 ? "core_reset_second_start" : kind == 1 ? "apb_reset_idle"
                : kind == 2 ? "apb_reset_running" : kind == 3 ? "core_reset_near_end" : "start_after_core_reset";
      if (only != "" && only != kind_name) continue;
      for (int mask = first_mask; mask <= last_mask; mask++) begin
        for (int phase = 0; phase < (kind == 3 ? 3 * phases : phases); phase++) begin
          case_name = $sformatf("%s late=%s phase=%0d", kind_name, late_names(SIGNALS'(mask)), phase);
          case_errors = 0;
          cases++;
          case (kind)
            0: core_reset_second_start(SIGNALS'(mask), phase);
            1: apb_reset_idle(SIGNALS'(mask), phase);
            2: apb_reset_running(SIGNALS'(mask), phase);
            3: core_reset_near_end(SIGNALS'(mask), 18 + phase);
            default: start_after_core_reset(SIGNALS'(mask), phase);
          endcase
          if (case_errors != 0) begin
            failed_cases++;
            kind_failed++;
          end
        end
      end
      $display("crossing: %s, %0d cases failed", kind_name, kind_failed);
    end
    if (only == "" || only == "start_after_core_reset")
      $display("crossing: first START after a core reset at pclk edge %0d with no signal late, %0d with signals late",
               worst_on_time, worst_late);

    $display("crossing: %0d cases, %0d failed, %0d errors", cases, failed_cases, errors);
    if (errors == 0) $display("CROSSING PASS");
    else $display("CROSSING FAIL");
    $finish;
  end

endmodule
