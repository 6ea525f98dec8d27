// Brenta-SMI top-level testbench

`timescale 1ns/1ps

module brenta_smi_tb;

  localparam int WORDS = 2048;
  localparam int ROWS = 256;
  localparam int STREAMS = 6;
  localparam int WINDOW_DEPTH = 4;

  // Port bounds from the starvation bound
  // A read word reaches its port register 4 edges after its grant and, with ready high, is taken
  // at the next edge. The next request of the stream enters its window no later than that edge,
  // so consecutive words are at most W*S + 6 edges apart. A lone DMA request is at the head of its
  // buffer at once and its response is taken 3 edges after the grant.
  localparam int STARVATION_EDGES = WINDOW_DEPTH * STREAMS + 1;
  localparam int READ_GAP_LIMIT = STARVATION_EDGES + 5;
  localparam int FIRST_WORD_LIMIT = 4 + READ_GAP_LIMIT;
  localparam int DMA_READ_LIMIT = STARVATION_EDGES + 3;

  // shadow writers
  localparam logic [1:0] WRITER_PRE = 2'd0;
  localparam logic [1:0] WRITER_WR0 = 2'd1;
  localparam logic [1:0] WRITER_WR1 = 2'd2;
  localparam logic [1:0] WRITER_DMA = 2'd3;

  // port behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int OFFER_ALWAYS = 0;
  localparam int OFFER_RANDOM = 1;
  localparam int OFFER_OFF = 2;
  localparam int OFFER_IDLE_HIGH = 3;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_BASE = 12'h004;
  localparam logic [11:0] REG_LOOP0 = 12'h008;
  localparam logic [11:0] REG_START = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h200;
  localparam logic [11:0] REG_DONE_ALL = 12'h204;
  localparam logic [11:0] REG_BUSY_ALL = 12'h208;
  localparam logic [11:0] REG_CONFIG = 12'h20C;
  localparam logic [31:0] CTRL_INDIRECT = 32'h1;
  localparam logic [31:0] LOOP_ONE = 32'h0000_0001;

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 1.176;
  int errors = 0;
  longint cycle = 0;
  longint words_checked = 0;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  logic [3:0] rd_ready = '0;
  wire [3:0] rd_valid;
  wire [3:0] rd_last;
  wire [63:0] rd_data [4];
  logic [1:0] wr_valid = '0;
  wire [1:0] wr_ready;
  logic [63:0] wr_data [2] = '{default: '0};

  logic dma_req_valid = 1'b0;
  logic dma_req_write = 1'b0;
  logic [7:0] dma_req_row = '0;
  logic [511:0] dma_req_data = '0;
  wire dma_req_ready;
  wire dma_rsp_valid;
  logic dma_rsp_ready = 1'b0;
  wire [511:0] dma_rsp_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  brenta_smi dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rd0_valid     (rd_valid[0]),
    .rd0_ready     (rd_ready[0]),
    .rd0_data      (rd_data[0]),
    .rd0_last      (rd_last[0]),
    .rd1_valid     (rd_valid[1]),
    .rd1_ready     (rd_ready[1]),
    .rd1_data      (rd_data[1]),
    .rd1_last      (rd_last[1]),
    .rd2_valid     (rd_valid[2]),
    .rd2_ready     (rd_ready[2]),
    .rd2_data      (rd_data[2]),
    .rd2_last      (rd_last[2]),
    .rd3_valid     (rd_valid[3]),
    .rd3_ready     (rd_ready[3]),
    .rd3_data      (rd_data[3]),
    .rd3_last      (rd_last[3]),
    .wr0_valid     (wr_valid[0]),
    .wr0_ready     (wr_ready[0]),
    .wr0_data      (wr_data[0]),
    .wr1_valid     (wr_valid[1]),
    .wr1_ready     (wr_ready[1]),
    .wr1_data      (wr_data[1]),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_write (dma_req_write),
    .dma_req_row   (dma_req_row),
    .dma_req_data  (dma_req_data),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_data  (dma_rsp_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The odd picosecond keeps every pclk edge off the clk_core grid, so "edges after P" is never a tie.
  initial begin
    #3.301;
    forever #5.0 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%9.1f ns] %s: %s (%0d words checked)", $realtime, test_name, message, words_checked);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [31:0] loop_word(int count, int stride);
    logic [15:0] count_field = count[15:0];
    logic [15:0] stride_field = stride[15:0];
    return {stride_field, count_field};
  endfunction

  // ---------------------------------------------------------------------------
  // Scratchpad shadow
  //
  // Every word keeps the values that a read may still return. A settled word
  // holds PRE entries only; a write appends an entry until the next settle.

  typedef struct packed {
    logic [63:0] value;
    logic [1:0] writer;
    logic [31:0] seq;
  } entry_t;

  entry_t history [WORDS][$];
  bit touched [WORDS] = '{default: 1'b0};
  int touched_list [$];
  int unsigned write_seq = 0;
  bit keep_index_bits = 1'b0;

  function automatic void shadow_write(int address, logic [63:0] value, logic [1:0] writer);
    entry_t entry;
    write_seq++;
    entry.value = value;
    entry.writer = writer;
    entry.seq = write_seq;
    history[address].push_back(entry);
    if (!touched[address]) begin
      touched[address] = 1'b1;
      touched_list.push_back(address);
    end
  endfunction

  function automatic void replace_history(int address, entry_t kept [$]);
    entry_t unique_entries [$];
    foreach (kept[i]) begin
      bit seen = 1'b0;
      foreach (unique_entries[j]) if (unique_entries[j].value === kept[i].value) seen = 1'b1;
      if (!seen) begin
        entry_t entry = kept[i];
        entry.writer = WRITER_PRE;
        entry.seq = 0;
        unique_entries.push_back(entry);
      end
    end
    history[address] = unique_entries;
  endfunction

  // Keep each writer's last value once every write is known to be performed.
  function automatic void settle();
    foreach (touched_list[n]) begin
      int address = touched_list[n];
      entry_t kept [$];
      for (int writer = 1; writer <= 3; writer++) begin
        for (int i = history[address].size() - 1; i >= 0; i--) begin
          if (history[address][i].writer == writer[1:0]) begin
            kept.push_back(history[address][i]);
            break;
          end
        end
      end
      replace_history(address, kept);
      touched[address] = 1'b0;
    end
    touched_list.delete();
  endfunction

  // Keep every value, since a core reset may drop any write in flight.
  function automatic void settle_after_reset();
    foreach (touched_list[n]) begin
      int address = touched_list[n];
      replace_history(address, history[address]);
      touched[address] = 1'b0;
    end
    touched_list.delete();
  endfunction

  function automatic bit all_settled(int address);
    for (int i = 0; i < history[address].size(); i++)
      if (history[address][i].writer != WRITER_PRE) return 1'b0;
    return 1'b1;
  endfunction

  // Collapse an ambiguous settled word to the value that a read has shown.
  function automatic void collapse(int address, logic [63:0] value);
    entry_t kept [$];
    if (history[address].size() < 2 || !all_settled(address)) return;
    for (int i = 0; i < history[address].size(); i++)
      if (history[address][i].value === value) kept.push_back(history[address][i]);
    replace_history(address, kept);
  endfunction

  function automatic string describe(int address);
    string text = "";
    for (int i = 0; i < history[address].size() && i < 4; i++)
      text = {text, $sformatf(" %h", history[address][i].value)};
    if (history[address].size() > 4) text = {text, " ..."};
    return text;
  endfunction

  function automatic bit stream_read_allowed(int address, logic [63:0] value);
    bit found = 1'b0;
    if (history[address].size() == 0) begin
      fail($sformatf("bench construction: word %0d read before it was written", address));
      return 1'b1;
    end
    for (int i = 0; i < history[address].size(); i++)
      if (history[address][i].value === value) found = 1'b1;
    if (found) collapse(address, value);
    return found;
  endfunction

  function automatic int unsigned latest_dma_seq(int address);
    for (int i = history[address].size() - 1; i >= 0; i--)
      if (history[address][i].writer == WRITER_DMA) return history[address][i].seq;
    return 0;
  endfunction

  // A DMA read sees its own port's writes in order and stream writes in any order.
  function automatic bit dma_read_allowed(int address, logic [63:0] value, int unsigned floor);
    bit found = 1'b0;
    if (history[address].size() == 0) begin
      fail($sformatf("bench construction: word %0d read by DMA before it was written", address));
      return 1'b1;
    end
    for (int i = 0; i < history[address].size(); i++) begin
      entry_t entry = history[address][i];
      bit usable;
      if (entry.writer == WRITER_DMA) usable = (entry.seq == floor);
      else if (entry.writer == WRITER_PRE) usable = (floor == 0);
      else usable = 1'b1;
      if (usable && entry.value === value) found = 1'b1;
    end
    if (found) collapse(address, value);
    return found;
  endfunction

  function automatic logic [10:0] index_bits(int address);
    logic [10:0] bits;
    if (history[address].size() == 0) begin
      fail($sformatf("bench construction: unwritten word %0d used as an index", address));
      return '0;
    end
    bits = history[address][0].value[10:0];
    for (int i = 1; i < history[address].size(); i++)
      if (history[address][i].value[10:0] != bits)
        fail($sformatf("bench construction: index word %0d is not determinate", address));
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Register model of the APB side

  logic [31:0] model_ctrl [STREAMS];
  logic [31:0] model_base [STREAMS];
  logic [31:0] model_loop [STREAMS][4];
  logic [5:0] model_irq_enable;
  logic [5:0] model_done;
  logic [5:0] model_aborted;

  function automatic void model_clear();
    for (int s = 0; s < STREAMS; s++) begin
      model_ctrl[s] = '0;
      model_base[s] = '0;
      for (int level = 0; level < 4; level++) model_loop[s][level] = '0;
    end
    model_irq_enable = '0;
    model_done = '0;
    model_aborted = '0;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] word_address = {address[11:2], 2'b00};
    int s = int'(word_address[11:6]);
    if (word_address < 12'h180) begin
      case (word_address[5:0])
        6'h00: model_ctrl[s] = data & 32'h31;
        6'h04: model_base[s] = data & 32'h7FF;
        6'h08, 6'h0C, 6'h10, 6'h14: model_loop[s][(word_address[5:0] - 6'h08) / 4] = data;
        6'h1C: begin
          if (data[1]) model_done[s] = 1'b0;
          if (data[2]) model_aborted[s] = 1'b0;
        end
        default: ;
      endcase
    end else if (word_address == REG_IRQ_ENABLE) begin
      model_irq_enable = data[5:0];
    end else if (word_address == REG_DONE_ALL) begin
      model_done = model_done & ~data[5:0];
      model_aborted = model_aborted & ~data[13:8];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream scoreboard

  logic [10:0] run_base [STREAMS];
  int unsigned run_count [STREAMS][4];
  int run_stride [STREAMS][4];
  bit run_indirect [STREAMS];
  int run_source [STREAMS];
  bit run_started [STREAMS];
  bit run_active [STREAMS];
  bit run_serving [STREAMS];
  bit run_killed [STREAMS];
  bit run_expect_done [STREAMS];
  bit run_either [STREAMS];
  longint run_length [STREAMS];
  longint run_words [STREAMS];
  longint first_word_cycle [STREAMS];
  longint last_word_cycle [STREAMS];

  function automatic logic [10:0] loop_address(int s, longint k);
    longint rest = k;
    longint sum = longint'(run_base[s]);
    for (int level = 0; level < 4; level++) begin
      sum += (rest % run_count[s][level]) * run_stride[s][level];
      rest = rest / run_count[s][level];
    end
    return sum[10:0];
  endfunction

  function automatic logic [10:0] stream_address(int s, longint k);
    logic [10:0] address = loop_address(s, k);
    if (run_indirect[s]) address = address + index_bits(int'(loop_address(run_source[s], k)));
    return address;
  endfunction

  function automatic longint descriptor_length(int s);
    longint length = 1;
    for (int level = 0; level < 4; level++) length *= longint'(model_loop[s][level][15:0]);
    return length;
  endfunction

  function automatic void begin_run(int s);
    int source;
    run_started[s] = 1'b1;
    run_active[s] = 1'b1;
    run_serving[s] = 1'b0;
    run_killed[s] = 1'b0;
    run_expect_done[s] = 1'b1;
    run_words[s] = 0;
    first_word_cycle[s] = -1;
    last_word_cycle[s] = -1;
    run_base[s] = model_base[s][10:0];
    run_indirect[s] = model_ctrl[s][0];
    for (int level = 0; level < 4; level++) begin
      run_count[s][level] = model_loop[s][level][15:0];
      run_stride[s][level] = int'($signed(model_loop[s][level][31:16]));
    end
    run_length[s] = descriptor_length(s);
    if (run_indirect[s]) begin
      source = int'(model_ctrl[s][5:4]);
      run_source[s] = source;
      run_started[source] = 1'b1;
      run_active[source] = 1'b0;
      run_serving[source] = 1'b1;
      run_killed[source] = 1'b0;
      run_expect_done[source] = 1'b0;
      run_indirect[source] = 1'b0;
      run_base[source] = model_base[source][10:0];
      for (int level = 0; level < 4; level++) begin
        run_count[source][level] = run_count[s][level];
        run_stride[source][level] = int'($signed(model_loop[source][level][31:16]));
      end
      run_length[source] = run_length[s];
      run_words[source] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port state

  int rd_mode [4] = '{default: READY_ALWAYS};
  int rd_percent [4] = '{default: 100};
  int wr_mode [2] = '{default: OFFER_ALWAYS};
  int wr_percent [2] = '{default: 100};
  bit wr_pending [2] = '{default: 1'b0};
  bit rd_stalled [4] = '{default: 1'b0};
  logic [63:0] rd_held_data [4] = '{default: '0};
  logic rd_held_last [4] = '{default: 1'b0};

  typedef struct packed {
    logic write;
    logic [7:0] row;
    logic [511:0] data;
  } dma_request_t;

  typedef struct packed {
    logic write;
    logic [7:0] row;
    logic [255:0] floors;
    logic [63:0] taken_cycle;
  } dma_expect_t;

  dma_request_t dma_queue [$];
  dma_expect_t dma_expected [$];
  bit dma_offered = 1'b0;
  int dma_valid_percent = 100;
  int dma_rsp_percent = 100;
  bit dma_rsp_hold = 1'b0;
  bit dma_rsp_stalled = 1'b0;
  logic [511:0] dma_rsp_held = '0;
  int dma_blocked_cycles = 0;
  longint dma_lines = 0;
  int dma_write_responses = 0;
  int dma_write_response_row = -1;

  logic [3:0] core_samples = 4'b1111;
  logic [3:0] apb_samples = 4'b1111;
  bit core_checks_on = 1'b0;
  longint port_words_total = 0;
  int port_words_log [$];

  bit latency_watch = 1'b0;
  int latency_port = 0;
  longint latency_valid_cycle = -1;

  // read gap monitor, armed only while a port is held ready
  longint gap_reference [4] = '{default: -1};
  int gap_allowed [4] = '{default: READ_GAP_LIMIT};
  int gap_worst = 0;
  int first_word_worst = 0;

  // full-rate window and lone DMA reads
  longint rate_from = -1;
  int meetings = 0;
  bit dma_single = 1'b0;
  int dma_read_worst = 0;

  // ---------------------------------------------------------------------------
  // Core-side monitor

  // Time a word taken at a port that has been held ready since the last reference.
  function automatic void check_gap(int p, longint k);
    longint gap;
    if (gap_reference[p] < 0) return;
    gap = cycle - gap_reference[p];
    if (gap > gap_allowed[p])
      fail($sformatf("rd%0d word %0d taken %0d edges after %s, limit %0d", p, k, gap,
                     k == 0 ? "its START" : "the word before", gap_allowed[p]));
    if (k == 0 && gap > first_word_worst) first_word_worst = int'(gap);
    if (k > 0 && gap > gap_worst) gap_worst = int'(gap);
    gap_reference[p] = cycle;
    gap_allowed[p] = READ_GAP_LIMIT;
  endfunction

  // Drop the reference when the port is not held ready or the stream is not plain affine.
  function automatic void watch_gap(int p, bit reset_near);
    if (gap_reference[p] < 0) return;
    if (reset_near || !rd_ready[p] || !run_active[p] || run_indirect[p] || run_serving[p]) begin
      gap_reference[p] = -1;
    end else if (cycle - gap_reference[p] > gap_allowed[p]) begin
      fail($sformatf("rd%0d: no word for %0d edges after word %0d, limit %0d", p, cycle - gap_reference[p],
                     run_words[p] - 1, gap_allowed[p]));
      gap_reference[p] = -1;
    end
  endfunction

  // Inside the full-rate window, every word of a stream follows the one before at the next edge.
  function automatic void check_rate(int s, longint k);
    if (rate_from < 0 || k == 0) return;
    if (last_word_cycle[s] < rate_from) begin
      if (cycle - last_word_cycle[s] > 1) meetings++;
      return;
    end
    if (cycle - last_word_cycle[s] != 1)
      fail($sformatf("stream %0d word %0d came %0d edges after the word before, not at full rate",
                     s, k, cycle - last_word_cycle[s]));
  endfunction

  function automatic void take_read(int p);
    longint k = run_words[p];
    int address = int'(stream_address(p, k));
    if (!stream_read_allowed(address, rd_data[p]))
      fail($sformatf("rd%0d word %0d of %0d at address %0d: read %h, allowed%s",
                     p, k, run_length[p], address, rd_data[p], describe(address)));
    if (rd_last[p] !== (k == run_length[p] - 1))
      fail($sformatf("rd%0d_last is %0d on word %0d of %0d", p, rd_last[p], k, run_length[p]));
    check_gap(p, k);
    check_rate(p, k);
    if (k == 0) first_word_cycle[p] = cycle;
    last_word_cycle[p] = cycle;
    run_words[p]++;
    words_checked++;
    port_words_total++;
    if (run_words[p] == run_length[p]) run_active[p] = 1'b0;
  endfunction

  function automatic void check_read_port(int p, bit reset_near);
    if (rd_stalled[p] && !reset_near) begin
      if (!rd_valid[p])
        fail($sformatf("rd%0d_valid fell before its word was taken", p));
      else if (rd_data[p] !== rd_held_data[p] || rd_last[p] !== rd_held_last[p])
        fail($sformatf("rd%0d word changed while it waited for ready", p));
    end
    if (rd_valid[p] && run_serving[p])
      fail($sformatf("rd%0d_valid high while stream %0d serves as a source", p, p));
    else if (rd_valid[p] && !run_active[p])
      fail($sformatf("rd%0d_valid high with no word due", p));
    else if (rd_valid[p] && rd_ready[p])
      take_read(p);
    rd_stalled[p] = rd_valid[p] && !rd_ready[p];
    rd_held_data[p] = rd_data[p];
    rd_held_last[p] = rd_last[p];
  endfunction

  function automatic void check_write_port(int p, bit reset_near);
    int s = 4 + p;
    if (wr_valid[p] && wr_ready[p]) begin
      if (!wr_pending[p]) begin
        fail($sformatf("wr%0d took a word while stream %0d was idle or complete", p, s));
      end else begin
        shadow_write(int'(stream_address(s, run_words[s])), wr_data[p], p == 0 ? WRITER_WR0 : WRITER_WR1);
        check_rate(s, run_words[s]);
        if (run_words[s] == 0) first_word_cycle[s] = cycle;
        last_word_cycle[s] = cycle;
        run_words[s]++;
        words_checked++;
        port_words_total++;
        wr_pending[p] = 1'b0;
        if (run_words[s] == run_length[s]) run_active[s] = 1'b0;
      end
    end else if (wr_ready[p] && !run_active[s] && !reset_near) begin
      fail($sformatf("wr%0d_ready high while stream %0d is idle or complete", p, s));
    end
  endfunction

  function automatic void check_dma(bit reset_near);
    if (dma_rsp_stalled && !reset_near) begin
      if (!dma_rsp_valid)
        fail("dma_rsp_valid fell before its line was taken");
      else if (dma_rsp_data !== dma_rsp_held)
        fail("dma_rsp_data changed while it waited for ready");
    end
    if (dma_rsp_valid && dma_expected.size() == 0) begin
      fail("dma_rsp_valid high with no DMA request outstanding");
    end else if (dma_rsp_valid && dma_rsp_ready) begin
      dma_expect_t expect_line = dma_expected.pop_front();
      if (dma_single) begin
        longint wait_edges = cycle - longint'(expect_line.taken_cycle);
        if (wait_edges > DMA_READ_LIMIT)
          fail($sformatf("DMA %s of row %0d answered %0d edges after its request, limit %0d",
                         expect_line.write ? "write" : "read", expect_line.row, wait_edges, DMA_READ_LIMIT));
        if (wait_edges > dma_read_worst) dma_read_worst = int'(wait_edges);
      end
      if (expect_line.write) begin
        dma_write_responses++;
        dma_write_response_row = int'(expect_line.row);
      end else begin
        for (int b = 0; b < 8; b++) begin
          int address = 8 * int'(expect_line.row) + b;
          logic [63:0] value = dma_rsp_data[64 * b +: 64];
          if (!dma_read_allowed(address, value, expect_line.floors[32 * b +: 32]))
            fail($sformatf("DMA read of row %0d, bank %0d: read %h, allowed%s",
                           expect_line.row, b, value, describe(address)));
          words_checked++;
        end
        dma_lines++;
      end
    end
    dma_rsp_stalled = dma_rsp_valid && !dma_rsp_ready;
    dma_rsp_held = dma_rsp_data;

    // Expect one response for every request, in request order
    if (dma_req_valid && dma_req_ready) begin
      dma_expect_t expect_line;
      expect_line.write = dma_req_write;
      expect_line.row = dma_req_row;
      expect_line.taken_cycle = 64'(cycle);
      expect_line.floors = '0;
      if (dma_req_write) begin
        for (int b = 0; b < 8; b++)
          shadow_write(8 * int'(dma_req_row) + b, dma_req_data[64 * b +: 64], WRITER_DMA);
      end else begin
        for (int b = 0; b < 8; b++)
          expect_line.floors[32 * b +: 32] = latest_dma_seq(8 * int'(dma_req_row) + b);
      end
      dma_expected.push_back(expect_line);
      dma_offered = 1'b0;
      dma_blocked_cycles = 0;
      dma_lines++;
    end else if (dma_req_valid) begin
      dma_blocked_cycles++;
    end
  endfunction

  // A stream cut short reads ABORTED. One that ended at its port shortly before reads DONE or ABORTED,
  // depending on whether the APB side saw its end before the reset.
  localparam int RECENT_END_CYCLES = 200;

  function automatic void apply_core_reset();
    for (int s = 0; s < STREAMS; s++) begin
      if (run_active[s] || run_serving[s]) begin
        if (run_expect_done[s]) model_aborted[s] = 1'b1;
        run_killed[s] = 1'b1;
        run_expect_done[s] = 1'b0;
      end else if (run_started[s] && run_expect_done[s] && last_word_cycle[s] >= 0
                   && cycle - last_word_cycle[s] < RECENT_END_CYCLES) begin
        run_either[s] = 1'b1;
        run_killed[s] = 1'b1;
        run_expect_done[s] = 1'b0;
      end
      run_active[s] = 1'b0;
      run_serving[s] = 1'b0;
    end
    wr_pending[0] = 1'b0;
    wr_pending[1] = 1'b0;
    dma_expected.delete();
    settle_after_reset();
  endfunction

  // Port trace state
  localparam int TRACE_PORTS = 8;
  string trace_port_names [TRACE_PORTS] = '{"rd0", "rd1", "rd2", "rd3", "wr0", "wr1", "dma_req", "dma_rsp"};
  longint trace_origin = -1;
  int trace_edges [TRACE_PORTS][$];
  int trace_dma_edge [$];
  bit trace_dma_write [$];
  int trace_dma_row [$];

  // Hold every transfer to the edge that the trace expects, and offer DMA requests when due
  function automatic void trace_step();
    logic [TRACE_PORTS-1:0] moved;
    int edge_number = int'(cycle - trace_origin);
    moved[3:0] = rd_valid & rd_ready;
    moved[5:4] = wr_valid & wr_ready;
    moved[6] = dma_req_valid & dma_req_ready;
    moved[7] = dma_rsp_valid & dma_rsp_ready;
    for (int port = 0; port < TRACE_PORTS; port++) begin
      bit due = trace_edges[port].size() > 0 && trace_edges[port][0] == edge_number;
      if (moved[port] === 1'b1 && !due) begin
        if (trace_edges[port].size() == 0) begin
          fail($sformatf("trace: %s transfer at edge %0d, none left in the trace", trace_port_names[port], edge_number));
        end else begin
          fail($sformatf("trace: %s transfer at edge %0d, the trace expects edge %0d", trace_port_names[port],
                         edge_number, trace_edges[port][0]));
          void'(trace_edges[port].pop_front());
        end
      end else if (due) begin
        if (moved[port] !== 1'b1)
          fail($sformatf("trace: no %s transfer at edge %0d", trace_port_names[port], edge_number));
        void'(trace_edges[port].pop_front());
      end
    end
    while (trace_dma_edge.size() > 0 && trace_dma_edge[0] == edge_number) begin
      void'(trace_dma_edge.pop_front());
      dma_push(trace_dma_write.pop_front(), trace_dma_row.pop_front());
    end
  endfunction

  // Sample on the rising edge, where every output still holds its value from before the edge.
  always @(posedge clk_core) begin
    bit strict_reset;
    bit reset_near;
    bit entering_reset;
    bit first_after_reset;
    cycle++;
    core_samples = {core_samples[2:0], rst_core_n};

    // Decode where the two-stage reset synchronizer stands
    strict_reset = !core_samples[2] && !core_samples[3];
    reset_near = !core_samples[2] || !core_samples[3];
    entering_reset = !core_samples[2] && core_samples[3];
    first_after_reset = core_samples[2] && !core_samples[3];
    if (strict_reset) core_checks_on = 1'b1;

    if (core_checks_on) begin
      for (int p = 0; p < 4; p++) watch_gap(p, reset_near);
      for (int p = 0; p < 4; p++) check_read_port(p, reset_near);
      for (int p = 0; p < 2; p++) check_write_port(p, reset_near);
      check_dma(reset_near);

      // Check the ports held quiet while the reset lasts
      if (strict_reset) begin
        if (rd_valid != 4'b0) fail($sformatf("rd_valid %b during the core reset", rd_valid));
        if (wr_ready != 2'b0) fail($sformatf("wr_ready %b during the core reset", wr_ready));
        if (dma_req_ready) fail("dma_req_ready high during the core reset");
        if (dma_rsp_valid) fail("dma_rsp_valid high during the core reset");
      end

      if (first_after_reset && dma_req_valid && !dma_req_ready)
        fail("dma_req_ready low in the first cycle after the core reset");

      if (latency_watch && latency_valid_cycle < 0 && rd_valid[latency_port])
        latency_valid_cycle = cycle;
    end

    if (entering_reset) apply_core_reset();
    if (trace_origin >= 0) trace_step();
    port_words_log.push_back(int'(port_words_total));
  end

  // ---------------------------------------------------------------------------
  // Core-side drivers, changed on the falling edge

  function automatic void drive_write_port(int p);
    int s = 4 + p;
    bit offer;
    if (wr_pending[p]) return;
    case (wr_mode[p])
      OFFER_ALWAYS, OFFER_IDLE_HIGH: offer = 1'b1;
      OFFER_RANDOM: offer = chance(wr_percent[p]);
      default: offer = 1'b0;
    endcase
    if (offer && run_active[s] && run_words[s] < run_length[s]) begin
      logic [63:0] value = random_word();
      if (keep_index_bits) value[10:0] = index_bits(int'(stream_address(s, run_words[s])));
      wr_data[p] = value;
      wr_valid[p] = 1'b1;
      wr_pending[p] = 1'b1;
    end else if (wr_mode[p] == OFFER_IDLE_HIGH && !run_active[s]) begin
      wr_data[p] = {32'hDEADBEEF, 32'(cycle)};
      wr_valid[p] = 1'b1;
    end else begin
      wr_valid[p] = 1'b0;
    end
  endfunction

  function automatic void drive_dma();
    if (dma_single && (dma_offered || dma_expected.size() > 0)) begin
      if (!dma_offered) dma_req_valid = 1'b0;
    end else if (!dma_offered && dma_queue.size() > 0 && chance(dma_valid_percent)) begin
      dma_request_t request = dma_queue.pop_front();
      if (request.write) request.data = random_line();
      if (request.write && keep_index_bits)
        for (int b = 0; b < 8; b++)
          request.data[64 * b +: 11] = index_bits(8 * int'(request.row) + b);
      dma_req_valid = 1'b1;
      dma_req_write = request.write;
      dma_req_row = request.row;
      dma_req_data = request.data;
      dma_offered = 1'b1;
    end else if (!dma_offered) begin
      dma_req_valid = 1'b0;
    end
    dma_rsp_ready = !dma_rsp_hold && chance(dma_rsp_percent);
  endfunction

  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      case (rd_mode[p])
        READY_ALWAYS: rd_ready[p] = 1'b1;
        READY_RANDOM: rd_ready[p] = chance(rd_percent[p]);
        default: rd_ready[p] = 1'b0;
      endcase
    end
    for (int p = 0; p < 2; p++) drive_write_port(p);
    drive_dma();
  end

  // ---------------------------------------------------------------------------
  // APB side

  bit apb_release = 1'b0;
  longint apb_done_cycle = 0;
  bit pready_required = 1'b0;
  bit pready_forbidden = 1'b0;
  int apb_accesses = 0;

  // Requests to the APB engine
  localparam int APB_RAW = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_READ = 2;
  localparam int APB_START = 3;
  int apb_kind = APB_RAW;
  bit apb_expect_refused = 1'b0;
  logic [31:0] apb_expected = '0;
  logic [31:0] apb_mask = '0;
  string apb_what = "";
  bit apb_pending = 1'b0;
  bit apb_write = 1'b0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_wdata = '0;
  int apb_wait_limit = 1;
  logic [31:0] apb_rdata = '0;
  bit apb_slverr = 1'b0;
  bit apb_taken = 1'b0;
  event apb_access_phase;

  always @(posedge pclk) begin
    apb_samples = {apb_samples[2:0], presetn};
    if (pready_forbidden && psel && penable && pready) fail("pready high during the APB reset");
  end

  // Decide before each edge what the synchronized APB reset allows at that edge.
  always @(negedge pclk) begin
    pready_required = apb_samples[1];
    pready_forbidden = !apb_samples[1] && !apb_samples[2];
    if (apb_release) begin
      psel = 1'b0;
      penable = 1'b0;
      apb_release = 1'b0;
    end
  end

  function automatic void sample_apb();
    if (pready) begin
      apb_taken = 1'b1;
      apb_rdata = prdata;
      apb_slverr = pslverr;
      apb_done_cycle = cycle;
      apb_accesses++;
    end else if (pready_required) begin
      fail($sformatf("pready low in the access phase of %s %h", apb_write ? "a write to" : "a read of", apb_address));
    end
  endfunction

  function automatic void check_access(logic [11:0] address, logic [31:0] data, bit expect_refused);
    if (!apb_taken) begin
      fail($sformatf("APB %s %h not completed", apb_write ? "write to" : "read of", address));
      return;
    end
    if (apb_slverr !== expect_refused)
      fail($sformatf("APB %s %h: pslverr %0d, expected %0d", apb_write ? "write to" : "read of", address, apb_slverr, expect_refused));
    if (apb_write && !apb_slverr) model_write(address, data);
  endfunction

  function automatic void check_value(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    if ((apb_rdata & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, apb_rdata, expected, mask));
  endfunction

  function automatic void check_start(int s, bit expect_refused, string what);
    if (!apb_taken) begin
      fail($sformatf("%s of stream %0d not completed", what, s));
      return;
    end
    if (apb_slverr !== expect_refused)
      fail($sformatf("%s of stream %0d: pslverr %0d, expected %0d", what, s, apb_slverr, expect_refused));
    if (!apb_slverr) begin
      if (!rst_core_n) model_aborted[s] = 1'b1;
      else begin_run(s);
      if (rst_core_n && s < 4 && !run_indirect[s]) begin
        gap_reference[s] = apb_done_cycle;
        gap_allowed[s] = FIRST_WORD_LIMIT;
      end
    end
  endfunction

  function automatic void finish_access();
    case (apb_kind)
      APB_WRITE: check_access(apb_address, apb_wdata, apb_expect_refused);
      APB_READ: begin
        check_access(apb_address, '0, apb_expect_refused);
        if (apb_mask != '0) check_value(apb_address, apb_expected, apb_mask, apb_what);
      end
      APB_START: check_start(int'(apb_address[11:6]), apb_expect_refused, apb_what);
      default: ;
    endcase
  endfunction

  // Run one access at a time. Every timed task is inlined by Verilator, so the protocol lives here once.
  always begin
    wait (apb_pending);
    @(negedge pclk);
    apb_release = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_write;
    paddr = apb_address;
    pwdata = apb_wdata;
    @(negedge pclk);
    penable = 1'b1;
    -> apb_access_phase;
    apb_taken = 1'b0;
    apb_slverr = 1'b0;
    apb_rdata = '0;
    for (int i = 0; i < apb_wait_limit && !apb_taken; i++) begin
      @(posedge pclk);
      sample_apb();
    end
    finish_access();
    apb_release = 1'b1;
    apb_pending = 1'b0;
  end

  // Return at the completing edge P, so that the caller acts before the core can see the access.
  task automatic apb_request(input int kind, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input bit expect_refused = 1'b0, input logic [31:0] expected = '0,
                             input logic [31:0] mask = '0, input string what = "", input int wait_limit = 1);
    apb_kind = kind;
    apb_write = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_expect_refused = expect_refused;
    apb_expected = expected;
    apb_mask = mask;
    apb_what = what;
    apb_wait_limit = wait_limit;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input int wait_limit = 1);
    apb_request(APB_RAW, write, address, wdata, 1'b0, '0, '0, "", wait_limit);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_refused = 1'b0);
    apb_request(APB_WRITE, 1'b1, address, data, expect_refused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_refused = 1'b0);
    apb_request(APB_READ, 1'b0, address, '0, expect_refused);
    data = apb_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    apb_request(APB_READ, 1'b0, address, '0, 1'b0, expected, mask, what);
  endtask

  function automatic logic [31:0] model_register(int s, int index);
    case (index)
      0: return model_ctrl[s];
      1: return model_base[s];
      default: return model_loop[s][index - 2];
    endcase
  endfunction

  task automatic check_descriptor(input int s, input string what);
    for (int index = 0; index < 6; index++)
      reg_expect(12'(64 * s + 4 * index), model_register(s, index), 32'hFFFFFFFF, what);
  endtask

  // Skip registers that already hold their value, to keep the runs short.
  task automatic program_stream(input int s, input logic [31:0] ctrl, input int base,
                                input logic [31:0] loop0, input logic [31:0] loop1 = LOOP_ONE,
                                input logic [31:0] loop2 = LOOP_ONE, input logic [31:0] loop3 = LOOP_ONE);
    logic [31:0] values [6];
    values[0] = ctrl;
    values[1] = 32'(base & 'h7FF);
    values[2] = loop0;
    values[3] = loop1;
    values[4] = loop2;
    values[5] = loop3;
    for (int index = 0; index < 6; index++)
      if (model_register(s, index) != values[index]) reg_write(12'(64 * s + 4 * index), values[index]);
  endtask

  // Start a stream, or expect the START to be refused.
  task automatic start_stream(input int s, input bit expect_refused = 1'b0, input string what = "START");
    apb_request(APB_START, 1'b1, 12'(64 * s) + REG_START, 32'h1, expect_refused, '0, '0, what);
  endtask

  // Checks that run outside the main sequence, so that Verilator compiles each of them once
  localparam int SERVICE_SETTLE = 0;
  localparam int SERVICE_IDLE = 1;
  localparam int SERVICE_DONE = 2;
  localparam int SERVICE_IRQ = 3;
  localparam int SERVICE_ABORT = 4;
  int service_kind = SERVICE_SETTLE;
  logic [31:0] service_word = '0;
  logic [5:0] service_mask = '0;
  bit service_flag = 1'b0;
  int service_stream = 0;
  string service_what = "";
  bit service_pending = 1'b0;

  function automatic void run_service();
    case (service_kind)
      SERVICE_SETTLE: settle();
      SERVICE_IDLE: check_idle(service_mask, service_word, service_flag, service_what);
      SERVICE_DONE: check_done(service_mask, service_word, service_what);
      SERVICE_IRQ: check_irq_level(service_word, service_what);
      default: check_abort_status(service_stream, service_flag, service_word, service_what);
    endcase
  endfunction

  always begin
    wait (service_pending);
    run_service();
    service_pending = 1'b0;
  end

  task automatic service(input int kind, input logic [31:0] word = '0, input logic [5:0] mask = '0,
                         input bit flag = 1'b0, input int stream = 0, input string what = "");
    service_kind = kind;
    service_word = word;
    service_mask = mask;
    service_flag = flag;
    service_stream = stream;
    service_what = what;
    service_pending = 1'b1;
    wait (!service_pending);
  endtask

  task automatic settle_words();
    service(SERVICE_SETTLE);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic [5:0] pair_mask(logic [5:0] mask);
    logic [5:0] full = mask;
    for (int s = 0; s < STREAMS; s++)
      if (mask[s] && run_started[s] && run_indirect[s]) full[run_source[s]] = 1'b1;
    return full;
  endfunction

  function automatic longint words_left(logic [5:0] mask);
    longint left = 0;
    for (int s = 0; s < STREAMS; s++)
      if (mask[s] && run_active[s] && run_length[s] - run_words[s] > left) left = run_length[s] - run_words[s];
    return left;
  endfunction

  function automatic void check_idle(logic [5:0] mask, logic [31:0] busy, bit late, string what);
    if (late) fail($sformatf("%s: streams %b still read BUSY %b at the time limit", what, mask, busy[5:0]));
    for (int s = 0; s < STREAMS; s++) begin
      if (!mask[s]) continue;
      if (busy[8 + s]) fail($sformatf("%s: stream %0d reads CLAIMED after it went idle", what, s));
      if (run_active[s]) begin
        fail($sformatf("%s: stream %0d idle after %0d of %0d words at its port", what, s, run_words[s], run_length[s]));
        run_active[s] = 1'b0;
      end
      run_serving[s] = 1'b0;
    end
  endfunction

  // A stream killed after its last word may or may not have set DONE, so take what it reads.
  function automatic void check_done(logic [5:0] mask, logic [31:0] done, string what);
    for (int s = 0; s < STREAMS; s++) begin
      if (!mask[s] || !run_started[s]) continue;
      if (run_killed[s] && run_words[s] >= run_length[s]) begin
        model_done[s] = done[s];
      end else begin
        if (run_expect_done[s]) model_done[s] = 1'b1;
        if (done[s] !== model_done[s])
          fail($sformatf("%s: DONE of stream %0d is %0d, expected %0d", what, s, done[s], model_done[s]));
      end
      run_started[s] = 1'b0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (!run_either[s]) continue;
      if (done[s] === done[8 + s])
        fail($sformatf("%s: stream %0d ended at a core reset with DONE %0d and ABORTED %0d, expected exactly one",
                       what, s, done[s], done[8 + s]));
      model_done[s] = done[s];
      model_aborted[s] = done[8 + s];
      run_either[s] = 1'b0;
    end
    if (done[13:8] !== model_aborted)
      fail($sformatf("%s: ABORTED bits read %b, expected %b", what, done[13:8], model_aborted));
  endfunction

  // Wait until BUSY clears, then hold the ports and DONE to what the streams did.
  task automatic wait_idle(input logic [5:0] requested, input int slowdown = 4, input string what = "streams");
    logic [5:0] mask;
    logic [31:0] busy;
    longint deadline;
    mask = pair_mask(requested);
    deadline = cycle + 3000 + slowdown * words_left(mask);
    do reg_read(REG_BUSY_ALL, busy);
    while ((busy[5:0] & mask) != 0 && cycle <= deadline);
    service(SERVICE_IDLE, busy, mask, (busy[5:0] & mask) != 0, 0, what);
    reg_read(REG_DONE_ALL, busy);
    service(SERVICE_DONE, busy, mask, 1'b0, 0, what);
  endtask

  task automatic clear_status();
    reg_write(REG_DONE_ALL, 32'h3F3F);
  endtask

  function automatic void check_irq_level(logic [31:0] done, string what);
    if (irq !== |((done[5:0] | done[13:8]) & model_irq_enable))
      fail($sformatf("%s: irq %0d with DONE %b, ABORTED %b and IRQ_ENABLE %b", what, irq, done[5:0], done[13:8],
                     model_irq_enable));
  endfunction

  task automatic check_irq(input string what);
    logic [31:0] done;
    reg_read(REG_DONE_ALL, done);
    wait_pclk(2);
    service(SERVICE_IRQ, done, '0, 1'b0, 0, what);
  endtask

  // ---------------------------------------------------------------------------
  // DMA helpers

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int b = 0; b < 16; b++) line[32 * b +: 32] = $urandom;
    return line;
  endfunction

  function automatic void dma_push(bit write, int row);
    dma_request_t request;
    request.write = write;
    request.row = row[7:0];
    request.data = '0;
    dma_queue.push_back(request);
  endfunction

  function automatic bit dma_busy();
    return dma_queue.size() > 0 || dma_offered || dma_expected.size() > 0;
  endfunction

  function automatic void dma_timed_out(string what);
    fail($sformatf("%s: DMA still busy at the time limit (%0d queued, %0d responses due)",
                   what, dma_queue.size(), dma_expected.size()));
    dma_queue.delete();
    dma_expected.delete();
  endfunction

  task automatic wait_dma(input string what = "DMA");
    longint deadline;
    deadline = cycle + 2000 + 20 * (dma_queue.size() + dma_expected.size());
    while (dma_busy() && cycle <= deadline) @(posedge clk_core);
    if (dma_busy()) dma_timed_out(what);
  endtask

  // A DMA read behind every write proves the writes performed, since DMA requests keep their order.
  task automatic dma_fence(input int row);
    dma_push(1'b0, row);
    wait_dma("DMA fence");
  endtask

  task automatic fill_rows(input int first, input int last);
    for (int row = first; row <= last; row++) dma_push(1'b1, row);
    dma_fence(last);
    settle_words();
  endtask

  task automatic read_back(input int first, input int last, input string what);
    for (int row = first; row <= last; row++) dma_push(1'b0, row);
    wait_dma(what);
    note($sformatf("%s: rows %0d to %0d read back", what, first, last));
  endtask

  task automatic quiesce(input logic [5:0] mask, input int fence_row, input string what);
    wait_idle(mask, 8, what);
    dma_fence(fence_row);
    settle_words();
  endtask

  function automatic void set_ports(int read_mode, int read_percent, int write_mode, int write_percent);
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = read_mode;
      rd_percent[p] = read_percent;
    end
    for (int p = 0; p < 2; p++) begin
      wr_mode[p] = write_mode;
      wr_percent[p] = write_percent;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bring-up

  task automatic bring_up();
    logic [31:0] config_word;
    model_clear();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(4);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_pclk(10);

    reg_read(REG_CONFIG, config_word);
    if (config_word[11:8] != 4'd6 || config_word[15:12] != 4'd8 || config_word[7:0] == 8'd0 || config_word[31:16] != 16'd0)
      fail($sformatf("CONFIG reads %h", config_word));
    reg_expect(REG_BUSY_ALL, 32'h0, 32'hFFFFFFFF, "idle after reset");
    reg_expect(REG_DONE_ALL, 32'h0, 32'hFFFFFFFF, "idle after reset");
    note($sformatf("out of reset, ROB_ENTRIES %0d", config_word[7:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload

  task automatic wait_first_words(input logic [5:0] mask, output longint last_first);
    longint deadline = cycle + 3000;
    bit all_seen;
    do begin
      @(posedge clk_core);
      all_seen = 1'b1;
      last_first = 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (!mask[s]) continue;
        if (first_word_cycle[s] < 0) all_seen = 1'b0;
        else if (first_word_cycle[s] > last_first) last_first = first_word_cycle[s];
      end
    end while (!all_seen && cycle < deadline);
    if (!all_seen) fail($sformatf("streams %b did not all move a first word", mask));
  endtask

  // Count port transfers at the edges numbered from to to - 1; entry c - 1 of the log follows edge c.
  task automatic window_words(input longint from, input longint to, output longint count);
    while (cycle < to) @(posedge clk_core);
    @(posedge clk_core);
    count = longint'(port_words_log[to - 2]) - longint'(port_words_log[from - 2]);
  endtask

  task automatic test_workload();
    longint last_first;
    longint count;
    longint start_cycle;
    int latency;
    real figure;
    logic [5:0] all = 6'h3F;

    fill_rows(0, ROWS - 1);
    note("scratchpad filled by 256 DMA line writes");
    reg_write(REG_IRQ_ENABLE, 32'h3F);

    // Measure the latency of one stream on an empty block
    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);
    program_stream(0, 32'h0, 40, loop_word(32, 1));
    latency_port = 0;
    latency_valid_cycle = -1;
    latency_watch = 1'b1;
    start_stream(0);
    start_cycle = apb_done_cycle;
    wait_idle(6'h01, 4, "latency");
    latency_watch = 1'b0;
    latency = int'(latency_valid_cycle - 1 - start_cycle) - 4;
    note($sformatf("rd0_valid rose at edge %0d after the START edge", latency_valid_cycle - 1 - start_cycle));
    $display("FIGURE read_latency_cycles %0d", latency);
    if (latency_valid_cycle - 1 - start_cycle != 9)
      fail($sformatf("rd0_valid first rose after edge %0d of the START, expected edge 9", latency_valid_cycle - 1 - start_cycle));

    // A lone stream moves one word per cycle
    if (last_word_cycle[0] - first_word_cycle[0] != run_length[0] - 1)
      fail($sformatf("stream 0 alone took %0d cycles for %0d words", last_word_cycle[0] - first_word_cycle[0] + 1, run_length[0]));
    check_irq("latency");
    clear_status();

    // Run six unit-stride streams
    for (int s = 0; s < 4; s++) program_stream(s, 32'h0, 256 * s, loop_word(256, 1), loop_word(9, 0));
    program_stream(4, 32'h0, 1024, loop_word(256, 1), loop_word(9, 0));
    program_stream(5, 32'h0, 1536, loop_word(256, 1), loop_word(9, 0));
    for (int s = 0; s < STREAMS; s++) start_stream(s);
    note("unit stride: six streams started");
    wait_first_words(all, last_first);
    window_words(last_first + 100, last_first + 2100, count);
    figure = real'(count) / 2000.0;
    for (int s = 0; s < STREAMS; s++)
      if (!run_active[s] && last_word_cycle[s] < last_first + 2100)
        fail($sformatf("bench construction: stream %0d ended inside the window", s));
    note($sformatf("unit stride: %0d words in 2000 cycles from cycle %0d", count, last_first + 100));
    $display("FIGURE words_per_cycle_unit %0.3f", figure);
    if (count < 6 * 2000) fail($sformatf("unit stride moved %0.3f words per cycle, below 6.0", figure));
    quiesce(all, 255, "unit stride");
    check_irq("unit stride");
    clear_status();

    // Run three random indirect pairs without DMA
    keep_index_bits = 1'b1;
    program_stream(0, 32'h0, 0, loop_word(7, 1), loop_word(3, 0));
    program_stream(2, 32'h0, 700, loop_word(7, 1), loop_word(3, 0));
    program_stream(3, 32'h0, 1400, loop_word(7, 1), loop_word(3, 0));
    program_stream(1, CTRL_INDIRECT | (32'd0 << 4), 0, loop_word(256, 0), loop_word(9, 0));
    program_stream(4, CTRL_INDIRECT | (32'd2 << 4), 0, loop_word(256, 0), loop_word(9, 0));
    program_stream(5, CTRL_INDIRECT | (32'd3 << 4), 0, loop_word(256, 0), loop_word(9, 0));
    start_stream(1);
    start_stream(4);
    start_stream(5);
    note("indirect: three pairs started");
    wait_first_words(6'b110010, last_first);
    window_words(last_first + 100, last_first + 2100, count);
    figure = 2.0 * real'(count) / 2000.0;
    note($sformatf("indirect: %0d consumer words in 2000 cycles from cycle %0d", count, last_first + 100));
    $display("FIGURE words_per_cycle_indirect %0.3f", figure);
    if (figure < 3.5) fail($sformatf("indirect pairs moved %0.3f words per cycle, below 3.5", figure));
    quiesce(all, 255, "indirect");
    keep_index_bits = 1'b0;
    check_irq("indirect");
    clear_status();

    read_back(0, ROWS - 1, "final contents");
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset

  function automatic void check_abort_status(int s, bit accepted, logic [31:0] status, string what);
    if (status[0]) fail($sformatf("%s: stream %0d reads BUSY", what, s));
    if (status[2] !== accepted)
      fail($sformatf("%s: ABORTED of stream %0d is %0d for a START that was %s", what, s, status[2],
                     accepted ? "accepted" : "refused"));
    if (accepted) model_aborted[s] = 1'b1;
  endfunction

  task automatic check_aborted(input int s, input bit accepted, input string what);
    logic [31:0] status;
    reg_read(12'(64 * s) + REG_STATUS, status);
    service(SERVICE_ABORT, status, '0, accepted, s, what);
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (low_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Retry a START of stream s until the APB side takes it, and pull the core reset at the completing edge.
  // The first try waits until the APB side has seen the previous reset, so that the START lands at the end
  // of its handshake. The core would take the start one edge after its reset acts, so the START must read
  // ABORTED and never run.
  task automatic start_into_core_reset(input int s, input string what);
    bit accepted = 1'b0;
    int refusals = 0;
    wait_pclk(3);
    while (!accepted && refusals < 20) begin
      apb_access(1'b1, 12'(64 * s) + REG_START, 32'h1);
      accepted = apb_taken && !apb_slverr;
      if (accepted) rst_core_n = 1'b0;
      else refusals++;
    end
    if (!accepted) fail($sformatf("%s: START of stream %0d refused 20 times after the core reset", what, s));
    note($sformatf("%s: START of stream %0d taken after %0d refusals, core reset asserted at the same edge",
                   what, s, refusals));
    @(negedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Hold the ports ready for a while, so that a START that must not run would show its words.
  task automatic expect_no_run(input int s, input bit aborted, input string what);
    logic [31:0] busy;
    wait_pclk(16);
    reg_read(REG_BUSY_ALL, busy);
    if (busy[13:0] != 14'b0) fail($sformatf("%s: BUSY_ALL reads %h", what, busy));
    rd_mode[s] = READY_ALWAYS;
    wait_core(300);
    reg_expect(12'(64 * s) + REG_STATUS, aborted ? 32'h4 : 32'h0, 32'hF, what);
    clear_status();
  endtask

  // Check that a fresh START of stream s runs to its end with correct words and DONE.
  task automatic restart_after_resets(input int s, input string what);
    start_stream(s);
    wait_idle(6'(1 << s), 8, what);
    clear_status();
    note($sformatf("%s: fresh START of stream %0d completed", what, s));
  endtask

  // Hold one write stream half way through its words across a core reset alone. The stream must read
  // ABORTED, not DONE, and raise irq, and a fresh START must then run to its end.
  task automatic abort_half_written_stream();
    note("core reset with wr0 half way through 100 words");
    clear_status();
    reg_write(REG_IRQ_ENABLE, 32'h10);
    program_stream(4, 32'h0, 1300, loop_word(100, 1));
    wr_mode[0] = OFFER_ALWAYS;
    start_stream(4);
    wait (run_words[4] >= 50);
    wr_mode[0] = OFFER_OFF;
    wait_core(20);
    core_reset_pulse(2);
    wait_pclk(16);
    check_aborted(4, 1'b1, "wr0 cut short by a core reset");
    check_irq("wr0 cut short by a core reset");
    if (!irq) fail("irq low with ABORTED of stream 4 set and enabled");
    reg_write(12'(64 * 4) + REG_STATUS, 32'h4);
    check_irq("ABORTED of stream 4 cleared");
    wr_mode[0] = OFFER_RANDOM;
    start_stream(4);
    wait_idle(6'b010000, 8, "wr0 after its aborted START");
    check_irq("wr0 after its aborted START");
    clear_status();
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Let the core reset act offset clk_core edges after the completing edge of a START, for offsets on
  // both sides of the edge at which the core takes it. Each START must read ABORTED, whether or not the
  // core took it and whether or not the APB side saw it active.
  task automatic abort_around_take();
    note("core reset at each edge from 3 to 11 after a START of stream 3");
    rd_mode[3] = READY_LOW;
    program_stream(3, 32'h0, 1500, loop_word(50, 1));
    reg_write(REG_IRQ_ENABLE, 32'h08);
    for (int offset = 0; offset <= 8; offset++) begin
      wait_pclk(2);
      start_stream(3);
      repeat (offset) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      @(negedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      wait_pclk(16);
      check_aborted(3, 1'b1, $sformatf("core reset at edge %0d after a START", offset + 3));
      check_irq($sformatf("core reset at edge %0d after a START", offset + 3));
      clear_status();
      run_started[3] = 1'b0;
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    rd_mode[3] = READY_RANDOM;
    restart_after_resets(3, "after the resets around a take");
  endtask

  task automatic test_reset_core();
    logic [31:0] busy;
    bit accepted;

    fill_rows(0, ROWS - 1);
    note("scratchpad filled");

    // Start traffic on every kind of port
    set_ports(READY_RANDOM, 70, OFFER_RANDOM, 80);
    program_stream(0, 32'h0, 0, loop_word(512, 1), loop_word(4, 0));
    program_stream(1, 32'h0, 512, loop_word(1024, 1));
    program_stream(4, 32'h0, 1024, loop_word(256, 1), loop_word(8, 0));
    program_stream(3, 32'h0, 1536, loop_word(64, 1));
    start_stream(0);
    start_stream(1);
    start_stream(4);
    for (int i = 0; i < 60; i++) dma_push(chance(50), $urandom_range(255, 0));
    wait_core(300);

    // Drop the core reset inside the access phase of a START
    note("long core reset during traffic, START of stream 3 in its first cycles");
    fork
      apb_access(1'b1, 12'(64 * 3) + REG_START, 32'h1);
      begin
        @(apb_access_phase);
        rst_core_n = 1'b0;
      end
    join
    accepted = apb_taken && !apb_slverr;
    if (!apb_taken) fail("START during the core reset not completed");
    note($sformatf("START of stream 3 in the core reset was %s", accepted ? "accepted" : "refused"));

    // Check the APB side once it has seen the reset
    wait_pclk(16);
    reg_read(REG_BUSY_ALL, busy);
    if (busy[13:0] != 14'b0) fail($sformatf("BUSY_ALL reads %h inside the core reset", busy));
    start_stream(0, 1'b1, "START inside the core reset");
    check_aborted(3, accepted, "START in the first cycles of the core reset");
    reg_write(12'(64 * 2) + REG_BASE, 32'h123);
    reg_expect(12'(64 * 2) + REG_BASE, 32'h123, 32'hFFFFFFFF, "descriptor write inside the core reset");
    dma_valid_percent = 100;
    dma_push(1'b1, 17);
    dma_push(1'b0, 17);
    wait_pclk(16);

    // Release the reset with a DMA request waiting at the port
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_pclk(10);
    note("core reset released");
    reg_read(REG_BUSY_ALL, busy);
    if (busy[13:0] != 14'b0) fail($sformatf("BUSY_ALL reads %h after the core reset", busy));
    check_aborted(3, accepted, "after the core reset");
    reg_write(12'(64 * 3) + REG_STATUS, 32'h4);
    reg_expect(12'(64 * 3) + REG_STATUS, 32'h0, 32'hF, "ABORTED cleared");
    check_descriptor(0, "descriptor kept through the core reset");
    check_descriptor(4, "descriptor kept through the core reset");

    // Restart streams and check that they run from their first word
    start_stream(0);
    start_stream(4);
    quiesce(6'h3F, 17, "after the long core reset");
    read_back(0, ROWS - 1, "after the long core reset");
    clear_status();

    // Finish two streams, then run three more into a one-cycle reset pulse
    set_ports(READY_RANDOM, 60, OFFER_RANDOM, 70);
    wr_mode[1] = OFFER_IDLE_HIGH;
    program_stream(2, 32'h0, 300, loop_word(40, 3));
    program_stream(5, 32'h0, 1900, loop_word(20, 1), loop_word(3, 0));
    start_stream(2);
    start_stream(5);
    wait_idle(6'b100100, 8, "before the reset pulse");
    program_stream(1, 32'h0, 100, loop_word(600, 1));
    program_stream(0, 32'h0, 0, loop_word(1024, 2));
    program_stream(4, 32'h0, 1200, loop_word(700, 1));
    start_stream(0);
    start_stream(1);
    start_stream(4);
    dma_valid_percent = 100;
    for (int i = 0; i < 400; i++) dma_push(chance(50), $urandom_range(255, 0));
    wait_core(200);
    note("one-cycle core reset pulse during traffic");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_pclk(20);
    reg_read(REG_BUSY_ALL, busy);
    if (busy[13:0] != 14'b0) fail($sformatf("BUSY_ALL reads %h after the reset pulse", busy));
    reg_expect(REG_DONE_ALL, {18'd0, model_aborted, 8'h24}, 32'h3F3F, "DONE kept through the reset pulse");
    wait_core(300);
    dma_queue.delete();
    wait_dma("after the reset pulse");

    // Start one stream again, leaving the others idle at their ports
    start_stream(0);
    wait_idle(6'h3F, 8, "after the reset pulse");
    wr_mode[1] = OFFER_RANDOM;
    dma_fence(0);
    settle_words();

    // Pulse the reset at the first edge after a START, before the core can take it
    note("one-cycle core reset pulse at the first edge after a START of stream 3");
    clear_status();
    program_stream(3, 32'h0, 1500, loop_word(50, 1));
    start_stream(3);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    run_active[3] = 1'b0;
    run_started[3] = 1'b0;
    wait_pclk(20);
    check_aborted(3, 1'b1, "START just before a reset pulse");
    clear_status();
    start_stream(3);
    wait_idle(6'b001000, 8, "stream 3 after its aborted START");
    clear_status();

    // Two core resets with a START taken between them
    note("two core resets a few pclk apart with a START of stream 3 between them");
    rd_mode[3] = READY_LOW;
    core_reset_pulse(2);
    start_into_core_reset(3, "second core reset");
    expect_no_run(3, 1'b1, "START between two close core resets");
    restart_after_resets(3, "after two close core resets");

    // Three core resets, the third before the APB side answers the second
    note("three core resets, the third one pclk after the second");
    rd_mode[3] = READY_LOW;
    core_reset_pulse(2);
    start_into_core_reset(3, "second of three core resets");
    wait_pclk(1);
    core_reset_pulse(3);
    expect_no_run(3, 1'b1, "START between three close core resets");
    restart_after_resets(3, "after three close core resets");

    // Two core resets far apart, the START seen active before the second
    note("two core resets far apart with stream 3 running between them");
    program_stream(3, 32'h0, 1000, loop_word(600, 1));
    rd_mode[3] = READY_RANDOM;
    rd_percent[3] = 50;
    core_reset_pulse(2);
    wait_pclk(30);
    start_stream(3);
    wait_pclk(8);
    core_reset_pulse(2);
    expect_no_run(3, 1'b1, "stream 3 seen active before the second core reset");
    restart_after_resets(3, "after two far core resets");
    read_back(0, ROWS - 1, "after the reset pulse");

    // Every START cut short by a core reset reads ABORTED
    abort_half_written_stream();
    abort_around_take();
  endtask

  // ---------------------------------------------------------------------------
  // Run: APB reset

  task automatic apb_reset_pulse(input int low_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    model_clear();
    for (int s = 0; s < STREAMS; s++) if (run_started[s]) run_expect_done[s] = 1'b0;
    wait_pclk(low_cycles);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Start stream 1 between two APB resets, the second falling gap pclk cycles and half a cycle after the
  // START. The core takes the start within four clk_core edges, before the second reset even falls, so the
  // stream must run to its end without DONE.
  task automatic start_between_apb_resets(input int gap, input string what);
    logic [31:0] busy;
    note($sformatf("%s: two APB resets, the second %0d.5 pclk after a START of stream 1", what, gap));
    rd_mode[1] = READY_LOW;
    apb_reset_pulse(2);
    program_stream(1, 32'h0, 700, loop_word(200, 1));
    start_stream(1);
    wait_pclk(gap);
    apb_reset_pulse(2);

    // Check the stream is still held at its port, then let it finish
    reg_expect(12'(64 * 1) + REG_STATUS, 32'h1, 32'hF, {what, ", stream 1 after the second APB reset"});
    start_stream(1, 1'b1, {what, ", START of the running stream"});
    rd_mode[1] = READY_RANDOM;
    wait_idle(6'b000010, 8, what);
    reg_read(REG_BUSY_ALL, busy);
    if (busy[13:0] != 14'b0) fail($sformatf("%s: BUSY_ALL reads %h", what, busy));

    // Run a fresh START to its end
    program_stream(1, 32'h0, 700, loop_word(200, 1));
    start_stream(1);
    wait_idle(6'b000010, 8, {what, ", fresh START"});
    clear_status();
  endtask

  task automatic test_reset_apb();
    logic [31:0] status;

    fill_rows(0, ROWS - 1);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    set_ports(READY_RANDOM, 50, OFFER_RANDOM, 50);
    program_stream(0, 32'h0, 0, loop_word(256, 1), loop_word(4, 0));
    program_stream(4, 32'h0, 1024, loop_word(300, 1));
    program_stream(2, 32'h0, 600, loop_word(16, 1));
    start_stream(0);
    start_stream(4);
    reg_expect(REG_BUSY_ALL, 32'h11, 32'h3F3F, "BUSY right after the starts");
    for (int i = 0; i < 80; i++) dma_push(chance(50), 128 + $urandom_range(127, 0));
    wait_core(150);
    rd_mode[0] = READY_LOW;
    wait_core(20);

    // Reset the APB side alone, and try a START while it lasts
    note("APB reset with streams 0 and 4 running");
    @(negedge pclk);
    presetn = 1'b0;
    model_clear();
    for (int s = 0; s < STREAMS; s++) if (run_started[s]) run_expect_done[s] = 1'b0;
    wait_pclk(3);
    apb_access(1'b1, 12'(64 * 2) + REG_START, 32'h1, 4);
    if (apb_taken) fail("an APB access completed during the APB reset");
    wait_pclk(2);
    @(negedge pclk);
    presetn = 1'b1;

    // Read BUSY in the first cycle after the reset, then try to restart the stream
    reg_read(12'(64 * 0) + REG_STATUS, status);
    if (!status[0]) fail("stream 0 reads idle right after the APB reset while it still runs");
    start_stream(0, 1'b1, "START of a running stream after the APB reset");
    reg_write(12'(64 * 0) + REG_LOOP0, loop_word(5, 1), 1'b1);
    reg_expect(12'(64 * 0) + REG_STATUS, 32'h1, 32'hF, "stream 0 after the APB reset");
    for (int s = 0; s < STREAMS; s++) check_descriptor(s, "after the APB reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "after the APB reset");
    reg_expect(REG_DONE_ALL, 32'h0, 32'hFFFFFFFF, "after the APB reset");
    reg_read(REG_BUSY_ALL, status);
    if (!status[0] || status[2]) fail($sformatf("BUSY_ALL reads %h after the APB reset", status));
    note("APB reset released, stream 0 still held at its port");

    // Let the stream end without DONE, then start it again
    rd_mode[0] = READY_RANDOM;
    wait_idle(6'b010001, 8, "after the APB reset");
    reg_expect(REG_DONE_ALL, 32'h0, 32'h3F3F, "streams that ran through the APB reset");
    if (irq) fail("irq high after the APB reset");
    wait_dma("after the APB reset");
    settle_words();
    program_stream(0, 32'h0, 0, loop_word(100, 1));
    program_stream(2, 32'h0, 600, loop_word(16, 1));
    reg_write(REG_IRQ_ENABLE, 32'h01);
    start_stream(0);
    start_stream(2);
    wait_idle(6'b000101, 8, "restart after the APB reset");
    check_irq("restart after the APB reset");
    clear_status();
    check_irq("DONE cleared");
    dma_fence(0);
    settle_words();

    // Two APB resets close together, then far apart
    start_between_apb_resets(0, "close APB resets");
    start_between_apb_resets(25, "far APB resets");
    read_back(0, ROWS - 1, "after the APB reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: DMA against streams, and the response buffer across a core reset

  task automatic reset_with_full_responses(input int low_cycles);
    longint deadline;
    logic [31:0] busy;

    // Fill the DMA buffers with reads while the responses are held
    dma_rsp_hold = 1'b1;
    dma_valid_percent = 100;
    for (int row = 50; row < 58; row++) dma_push(1'b0, row);
    deadline = cycle + 400;
    while (dma_blocked_cycles < 20 && cycle < deadline) @(posedge clk_core);
    if (dma_blocked_cycles < 20) fail("DMA request port never filled up with responses held");
    note($sformatf("DMA buffers full, %0d reads waiting in the bench", dma_queue.size()));

    // Reset the core with dma_rsp_ready still low
    @(negedge clk_core);
    rst_core_n = 1'b0;
    if (low_cycles > 1) dma_push(1'b0, 60);
    repeat (low_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core(40);
    if (dma_rsp_valid && dma_expected.size() == 0) fail("stale dma_rsp_valid after the core reset");
    dma_rsp_hold = 1'b0;
    wait_dma("responses after the core reset");
    wait_pclk(10);
    reg_read(REG_BUSY_ALL, busy);
    if (busy[13:0] != 0) fail($sformatf("BUSY_ALL reads %h after the core reset", busy));
  endtask

  // rd0 words taken while the write-completion case watches them
  bit rd0_capture = 1'b0;
  logic [63:0] rd0_captured [$];

  always @(posedge clk_core)
    if (rd0_capture && rd_valid[0] && rd_ready[0]) rd0_captured.push_back(rd_data[0]);

  function automatic logic [511:0] shadow_line(int row, bit newest);
    logic [511:0] line;
    for (int b = 0; b < 8; b++) begin
      int address = 8 * row + b;
      if (history[address].size() == 0) begin
        fail($sformatf("bench construction: word %0d of row %0d never written", b, row));
        line[64 * b +: 64] = '0;
      end else begin
        line[64 * b +: 64] = history[address][newest ? history[address].size() - 1 : 0].value;
      end
    end
    return line;
  endfunction

  // Run rd0 once over the eight words of a row and compare them with one line
  task automatic read_row_on_rd0(input int row, input logic [511:0] line, input string what);
    program_stream(0, 32'h0, 8 * row, loop_word(8, 1));
    rd0_captured.delete();
    rd0_capture = 1'b1;
    start_stream(0);
    wait_idle(6'h01, 4, what);
    rd0_capture = 1'b0;
    clear_status();
    if (rd0_captured.size() != 8) begin
      fail($sformatf("%s: rd0 moved %0d words, expected 8", what, rd0_captured.size()));
      return;
    end
    foreach (rd0_captured[b])
      if (rd0_captured[b] !== line[64 * b +: 64])
        fail($sformatf("%s: rd0 word %0d is %h, expected %h", what, b, rd0_captured[b], line[64 * b +: 64]));
  endtask

  // A DMA write waits behind a read that has no response entry, with dma_rsp_ready low.
  // Only the write's own response tells the DMA that the line is in the scratchpad.
  task automatic dma_write_completion();
    localparam int ROW = 5;
    logic [511:0] old_line;
    logic [511:0] new_line;
    int responses_before;
    longint accepted;
    longint deadline;

    note("DMA write accepted behind a read that waits for a response entry");
    set_ports(READY_ALWAYS, 100, OFFER_OFF, 100);
    dma_valid_percent = 100;
    dma_rsp_percent = 100;
    dma_rsp_hold = 1'b1;
    old_line = shadow_line(ROW, 1'b0);
    for (int b = 0; b < 8; b++)
      if (history[8 * ROW + b].size() != 1) fail($sformatf("bench construction: word %0d of row %0d not settled", b, ROW));

    // Fill both response entries, then queue a read and the write
    dma_push(1'b0, 1);
    dma_push(1'b0, 2);
    wait_core(DMA_READ_LIMIT);
    if (!dma_rsp_valid) fail("no DMA response held after two reads with dma_rsp_ready low");
    dma_push(1'b0, 3);
    dma_push(1'b1, ROW);
    deadline = cycle + 100;
    while ((dma_queue.size() > 0 || dma_offered) && cycle < deadline) @(posedge clk_core);
    if (dma_queue.size() > 0 || dma_offered) fail($sformatf("write of row %0d not accepted behind the waiting read", ROW));
    accepted = cycle;
    new_line = shadow_line(ROW, 1'b1);
    note($sformatf("write of row %0d accepted at cycle %0d, both response entries full", ROW, accepted));

    // A stream started now runs before the write, which waits for the read ahead of it
    read_row_on_rd0(ROW, old_line, "rd0 started while the write waits");
    note($sformatf("rd0 run on row %0d checked against the old line, %0d edges after the write was accepted",
                   ROW, cycle - accepted));

    // Take the held lines and wait for the write's own response
    responses_before = dma_write_responses;
    dma_rsp_hold = 1'b0;
    deadline = cycle + 4 * DMA_READ_LIMIT;
    while (dma_write_responses == responses_before && cycle < deadline) @(posedge clk_core);
    if (dma_write_responses == responses_before) begin
      fail($sformatf("no response for the DMA write of row %0d within %0d edges of dma_rsp_ready rising",
                     ROW, 4 * DMA_READ_LIMIT));
      wait_core(10);
      dma_expected.delete();
    end else begin
      if (dma_write_response_row != ROW)
        fail($sformatf("write response for row %0d, expected row %0d", dma_write_response_row, ROW));
      note($sformatf("write of row %0d answered after the three held reads", ROW));
    end

    // A stream started after the response sees the new line
    settle_words();
    read_row_on_rd0(ROW, new_line, "rd0 started after the write's response");
    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);
    note($sformatf("rd0 run on row %0d after the write's response checked against the new line", ROW));
  endtask

  task automatic test_dma();
    fill_rows(0, ROWS - 1);

    // Completion of a line write behind a held read
    dma_write_completion();

    // Run streams and DMA on rows 0 to 31
    set_ports(READY_RANDOM, 70, OFFER_RANDOM, 60);
    dma_valid_percent = 60;
    dma_rsp_percent = 70;
    program_stream(0, 32'h0, 0, loop_word(256, 1), loop_word(3, 0));
    program_stream(1, 32'h0, 128, loop_word(64, 2), loop_word(4, -128));
    program_stream(4, 32'h0, 0, loop_word(128, 2), loop_word(2, 1));
    program_stream(5, 32'h0, 64, loop_word(64, 1), loop_word(2, 0));
    for (int i = 0; i < 200; i++) dma_push(chance(50), $urandom_range(31, 0));
    start_stream(0);
    start_stream(1);
    start_stream(4);
    start_stream(5);
    note("streams and DMA on rows 0 to 31");
    wait_idle(6'b110011, 8, "DMA against streams");
    wait_dma("DMA against streams");
    dma_fence(31);
    settle_words();
    read_back(0, 31, "DMA against streams");
    clear_status();

    // Read each row right behind its write
    dma_valid_percent = 100;
    dma_rsp_percent = 100;
    for (int i = 0; i < 8; i++) begin
      dma_push(1'b1, 40 + i % 2);
      dma_push(1'b0, 40 + i % 2);
    end
    dma_push(1'b1, 42);
    dma_push(1'b1, 42);
    dma_push(1'b0, 42);
    wait_dma("DMA read after write");
    settle_words();
    note("DMA reads after writes of the same row");

    // Rewrite rows 50 to 60 so that stale lines differ from fresh ones
    for (int row = 50; row <= 60; row++) dma_push(1'b1, row);
    dma_fence(60);
    settle_words();
    note("long core reset with both DMA response entries full");
    reset_with_full_responses(30);
    settle_words();
    note("one-cycle core reset with both DMA response entries full");
    reset_with_full_responses(1);
    settle_words();

    // Run streams again on the same rows with DMA traffic
    set_ports(READY_RANDOM, 70, OFFER_RANDOM, 60);
    dma_valid_percent = 60;
    dma_rsp_percent = 70;
    program_stream(2, 32'h0, 400, loop_word(100, 1));
    program_stream(4, 32'h0, 440, loop_word(50, 1));
    for (int i = 0; i < 40; i++) dma_push(chance(50), 50 + $urandom_range(13, 0));
    start_stream(2);
    start_stream(4);
    wait_idle(6'b010100, 8, "after the resets");
    dma_fence(0);
    settle_words();
    read_back(0, ROWS - 1, "final contents");
  endtask

  // ---------------------------------------------------------------------------
  // Run: back-pressure on every port

  function automatic int random_stride();
    case ($urandom_range(5, 0))
      0: return 0;
      1: return 1;
      2: return -1;
      3: return int'($urandom_range(16, 2));
      4: return -int'($urandom_range(300, 2));
      default: return int'($urandom_range(600, 2));
    endcase
  endfunction

  task automatic program_random(input int s, input logic [31:0] ctrl);
    int counts [4];
    counts[0] = $urandom_range(24, 1);
    counts[1] = $urandom_range(6, 1);
    counts[2] = $urandom_range(3, 1);
    counts[3] = $urandom_range(2, 1);
    program_stream(s, ctrl, $urandom_range(2047, 0),
                   loop_word(counts[0], random_stride()), loop_word(counts[1], random_stride()),
                   loop_word(counts[2], random_stride()), loop_word(counts[3], random_stride()));
  endtask

  task automatic test_backpressure();
    fill_rows(0, ROWS - 1);
    keep_index_bits = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    for (int round = 0; round < 6; round++) begin
      int order [6];
      int source;
      int consumer;
      bit with_pair;
      source = $urandom_range(3, 0);
      consumer = $urandom_range(5, 0);
      with_pair = (round % 2 == 1) && consumer != source;

      // Pick how often each port is ready or valid
      for (int p = 0; p < 4; p++) begin
        rd_mode[p] = READY_RANDOM;
        rd_percent[p] = $urandom_range(90, 20);
      end
      for (int p = 0; p < 2; p++) begin
        wr_mode[p] = OFFER_RANDOM;
        wr_percent[p] = $urandom_range(90, 20);
      end
      dma_valid_percent = $urandom_range(90, 20);
      dma_rsp_percent = $urandom_range(90, 20);

      // Program every stream, one pair in every other round
      for (int s = 0; s < STREAMS; s++) begin
        if (with_pair && s == consumer) program_random(s, CTRL_INDIRECT | 32'(source << 4));
        else program_random(s, 32'h0);
      end
      for (int i = 0; i < 40; i++) dma_push(chance(50), $urandom_range(255, 0));

      // Start the streams in a random order
      for (int i = 0; i < STREAMS; i++) order[i] = i;
      for (int i = STREAMS - 1; i > 0; i--) begin
        int j = $urandom_range(i, 0);
        int held = order[i];
        order[i] = order[j];
        order[j] = held;
      end
      if (with_pair) rd_mode[source] = READY_ALWAYS;
      for (int i = 0; i < STREAMS; i++) begin
        if (with_pair && order[i] == source) continue;
        start_stream(order[i]);
      end
      wait_idle(6'h3F, 12, $sformatf("round %0d", round));
      wait_dma($sformatf("round %0d", round));
      dma_fence(0);
      settle_words();
      check_irq($sformatf("round %0d", round));
      clear_status();
      note($sformatf("round %0d done%s", round, with_pair ? $sformatf(", stream %0d indexed by %0d", consumer, source) : ""));
    end
    keep_index_bits = 1'b0;
    set_ports(READY_RANDOM, 50, OFFER_RANDOM, 50);
    read_back(0, ROWS - 1, "final contents");
  endtask

  // ---------------------------------------------------------------------------
  // Run: repeated write addresses and rows never written

  task automatic test_repeat();
    fill_rows(0, 127);
    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);

    // Write one word 64 times, and four words 16 times each
    program_stream(4, 32'h0, 100, loop_word(64, 0));
    program_stream(5, 32'h0, 300, loop_word(4, 1), loop_word(16, 0));
    start_stream(4);
    start_stream(5);
    wait_idle(6'b110000, 8, "stride 0 writes");
    settle_words();
    note("stride 0 writes done");

    // Read them back by streams, twice from the same address, and by DMA
    program_stream(0, 32'h0, 100, loop_word(8, 0));
    program_stream(1, 32'h0, 300, loop_word(4, 1), loop_word(2, 0));
    start_stream(0);
    start_stream(1);
    dma_push(1'b0, 12);
    dma_push(1'b0, 37);
    wait_idle(6'b000011, 8, "stride 0 read back");
    wait_dma("stride 0 read back");

    // Write words of rows never written, with strides 0 and -1 across address 0
    program_stream(4, 32'h0, 1700, loop_word(32, 0));
    program_stream(5, 32'h0, 3, loop_word(16, -1));
    start_stream(4);
    start_stream(5);
    wait_idle(6'b110000, 8, "writes to rows never written");
    settle_words();
    program_stream(2, 32'h0, 1700, loop_word(3, 0));
    program_stream(3, 32'h0, 3, loop_word(16, -1));
    start_stream(2);
    start_stream(3);
    wait_idle(6'b001100, 8, "read back of rows never written");
    note("stream writes to rows never written checked");

    // Write DMA lines into rows never written, in a scattered order
    for (int i = 0; i < 64; i++) dma_push(1'b1, 128 + ((i * 37) % 64) * 2);
    dma_push(1'b1, 140);
    dma_push(1'b1, 140);
    dma_fence(140);
    settle_words();
    for (int i = 0; i < 64; i++) dma_push(1'b0, 128 + 2 * i);
    wait_dma("DMA lines into rows never written");
    program_stream(0, 32'h0, 1024, loop_word(8, 1), loop_word(16, 16));
    start_stream(0);
    wait_idle(6'b000001, 8, "stream reads of DMA lines");
    note("DMA line writes to rows never written checked");
    read_back(0, 127, "rows written at the start");
  endtask

  // ---------------------------------------------------------------------------
  // Run: refused starts and refused descriptor writes

  task automatic expect_busy(input logic [13:0] expected, input string what);
    reg_expect(REG_BUSY_ALL, 32'(expected), 32'h3F3F, what);
  endtask

  // Read every STATUS register against the BUSY and CLAIMED bits given and the DONE and ABORTED model.
  task automatic expect_status(input logic [13:0] expected, input string what);
    for (int s = 0; s < STREAMS; s++)
      reg_expect(12'(64 * s) + REG_STATUS, {28'd0, expected[8 + s], model_aborted[s], model_done[s], expected[s]}, 32'hFFFFFFFF, what);
  endtask

  task automatic test_refusals();
    logic [31:0] data;
    logic [11:0] unlisted [8] = '{12'h020, 12'h03C, 12'h17C + 12'h004, 12'h1FC, 12'h210, 12'h3FC, 12'h800, 12'hFFC};
    logic [11:0] block;

    fill_rows(0, ROWS - 1);
    set_ports(READY_ALWAYS, 100, OFFER_IDLE_HIGH, 100);

    // Check the field widths and the read-only registers
    for (int offset = 0; offset < 24; offset += 4) reg_write(12'h040 + 12'(offset), 32'hFFFFFFFF);
    check_descriptor(1, "all-ones descriptor");
    reg_expect(12'h040 + REG_CTRL, 32'h31, 32'hFFFFFFFF, "CTRL width");
    reg_expect(12'h040 + REG_BASE, 32'h7FF, 32'hFFFFFFFF, "BASE width");
    reg_expect(12'h040 + REG_START, 32'h0, 32'hFFFFFFFF, "START reads 0");
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h3F, 32'hFFFFFFFF, "IRQ_ENABLE width");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_read(REG_CONFIG, data);
    reg_write(REG_CONFIG, ~data);
    reg_expect(REG_CONFIG, data, 32'hFFFFFFFF, "CONFIG after a write");
    reg_write(REG_BUSY_ALL, 32'hFFFFFFFF);
    expect_busy(14'h0, "BUSY_ALL after a write");

    // Check that paddr[1:0] is ignored
    reg_write(12'h046, 32'h2A5);
    reg_expect(12'h044, 32'h2A5, 32'hFFFFFFFF, "BASE written with paddr[1:0] set");
    reg_expect(12'h047, 32'h2A5, 32'hFFFFFFFF, "BASE read with paddr[1:0] set");
    note("register widths checked");

    // Rule 6: addresses that are not listed
    for (int i = 0; i < 8; i++) begin
      reg_read(unlisted[i], data, 1'b1);
      if (data !== 32'h0) fail($sformatf("unlisted address %h reads %h", unlisted[i], data));
      reg_write(unlisted[i], 32'hFFFFFFFF, 1'b1);
    end
    for (int s = 0; s < STREAMS; s++) check_descriptor(s, "after writes to unlisted addresses");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "after writes to unlisted addresses");
    expect_busy(14'h0, "after writes to unlisted addresses");
    note("rule 6: unlisted addresses refused");

    // Rule 3: a START with any COUNT of 0, and a START with bit 0 clear
    for (int level = 0; level < 4; level++) begin
      logic [31:0] loops [4];
      loops[0] = loop_word(4, 1);
      loops[1] = loop_word(2, 8);
      loops[2] = loop_word(2, 16);
      loops[3] = loop_word(2, 32);
      loops[level] = loop_word(0, 1);
      program_stream(3, 32'h0, 64, loops[0], loops[1], loops[2], loops[3]);
      start_stream(3, 1'b1, $sformatf("START with COUNT%0d of 0", level));
      expect_busy(14'h0, "after a START with a COUNT of 0");
      check_descriptor(3, "after a START with a COUNT of 0");
    end
    program_stream(5, 32'h0, 64, loop_word(0, 1));
    start_stream(5, 1'b1, "START of a write stream with COUNT0 of 0");
    program_stream(3, 32'h0, 64, loop_word(4, 1));
    reg_write(12'(64 * 3) + REG_START, 32'h2);
    expect_busy(14'h0, "after a START write with bit 0 clear");
    reg_expect(REG_DONE_ALL, 32'h0, 32'h3F3F, "after a START write with bit 0 clear");
    note("rule 3: zero counts refused");

    // Rules 1 and 2: descriptor writes and START of a busy stream
    rd_mode[0] = READY_LOW;
    program_stream(0, 32'h0, 0, loop_word(64, 1));
    start_stream(0);
    wait_core(40);
    block = 12'h000;
    reg_write(block + REG_CTRL, 32'h1, 1'b1);
    reg_write(block + REG_BASE, 32'h55, 1'b1);
    for (int level = 0; level < 4; level++) reg_write(block + REG_LOOP0 + 12'(4 * level), loop_word(3, 3), 1'b1);
    check_descriptor(0, "after refused descriptor writes");
    start_stream(0, 1'b1, "START of a busy stream");
    reg_expect(REG_STATUS, 32'h1, 32'hF, "busy stream after refusals");
    note("rules 1 and 2: busy stream refused");

    // Rule 4: the indirect start rule, one case of each
    program_stream(1, CTRL_INDIRECT | (32'd1 << 4), 0, loop_word(8, 0));
    start_stream(1, 1'b1, "START of a stream indexed by itself");
    program_stream(1, CTRL_INDIRECT | (32'd0 << 4), 0, loop_word(8, 0));
    start_stream(1, 1'b1, "START indexed by a busy stream");
    program_stream(2, CTRL_INDIRECT | (32'd3 << 4), 0, loop_word(8, 0));
    program_stream(1, CTRL_INDIRECT | (32'd2 << 4), 0, loop_word(8, 0));
    start_stream(1, 1'b1, "START indexed by an indirect stream");
    wr_mode[0] = OFFER_OFF;
    program_stream(3, 32'h0, 512, loop_word(1, 1));
    program_stream(4, CTRL_INDIRECT | (32'd3 << 4), 0, loop_word(32, 0));
    start_stream(4);
    wait_core(40);
    expect_busy(14'h0819, "pair of streams 3 and 4");
    program_stream(5, CTRL_INDIRECT | (32'd3 << 4), 0, loop_word(8, 0));
    start_stream(5, 1'b1, "START indexed by a claimed stream");
    start_stream(3, 1'b1, "START of a stream serving as a source");
    reg_write(12'(64 * 3) + REG_BASE, 32'h77, 1'b1);
    for (int s = 0; s < STREAMS; s++) check_descriptor(s, "after refused indirect starts");
    expect_busy(14'h0819, "after refused indirect starts");
    expect_status(14'h0819, "STATUS after refused indirect starts");
    note("rule 4: indirect starts refused");

    // Rule 5: a START while the APB side sees the core in reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_pclk(16);
    expect_busy(14'h0, "inside the core reset");
    program_stream(2, 32'h0, 900, loop_word(16, 1));
    start_stream(2, 1'b1, "START inside the core reset");
    expect_busy(14'h0, "after a START inside the core reset");
    check_descriptor(2, "descriptor written inside the core reset");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_pclk(10);
    note("rule 5: START inside the core reset refused");

    // Run the refused streams normally afterwards
    rd_mode[0] = READY_ALWAYS;
    wr_mode[0] = OFFER_RANDOM;
    reg_write(REG_IRQ_ENABLE, 32'h04);
    start_stream(2);
    wait_idle(6'h3F, 8, "after the refusals");
    check_irq("stream 2 done");
    reg_write(12'(64 * 2) + REG_STATUS, 32'h2);
    check_irq("DONE cleared through STATUS");
    expect_status(14'h0, "STATUS after the refusals");
    program_stream(1, CTRL_INDIRECT | (32'd0 << 4), 16, loop_word(20, 1));
    program_stream(0, 32'h0, 1000, loop_word(5, 3), loop_word(4, 1));
    start_stream(1);
    wait_idle(6'h03, 8, "stream 1 indexed by stream 0");
    reg_expect(REG_DONE_ALL, {18'd0, model_aborted, 8'h02}, 32'h3F3F, "pair after the refusals");
  endtask

  // ---------------------------------------------------------------------------
  // Run: every indirect source

  task automatic run_pairs(input int source_a, input int consumer_a, input int source_b, input int consumer_b);
    logic [31:0] busy;
    logic [13:0] expected = '0;
    set_ports(READY_RANDOM, 60, OFFER_RANDOM, 60);
    rd_mode[source_a] = READY_ALWAYS;
    rd_mode[source_b] = READY_ALWAYS;

    // Give each source its own counts, which the pair must not use
    program_stream(source_a, 32'h0, $urandom_range(2047, 0), loop_word(3, random_stride()), loop_word(2, random_stride()), loop_word(5, 7));
    program_stream(source_b, 32'h0, $urandom_range(2047, 0), loop_word(3, random_stride()), loop_word(2, random_stride()));
    program_stream(consumer_a, CTRL_INDIRECT | 32'(source_a << 4), $urandom_range(2047, 0), loop_word(40, 0), loop_word(5, 3));
    program_stream(consumer_b, CTRL_INDIRECT | 32'(source_b << 4), $urandom_range(2047, 0), loop_word(20, 1), loop_word(6, -5), loop_word(2, 0));
    start_stream(consumer_a);
    start_stream(consumer_b);
    expected[consumer_a] = 1'b1;
    expected[consumer_b] = 1'b1;
    expected[source_a] = 1'b1;
    expected[source_b] = 1'b1;
    expected[8 + source_a] = 1'b1;
    expected[8 + source_b] = 1'b1;
    expect_busy(expected, $sformatf("pairs %0d to %0d and %0d to %0d", source_a, consumer_a, source_b, consumer_b));
    wait_idle(6'(1 << consumer_a) | 6'(1 << consumer_b), 8, "indirect pairs");
    expect_busy(14'h0, "after the pairs");
    note($sformatf("stream %0d indexed by %0d, stream %0d indexed by %0d", consumer_a, source_a, consumer_b, source_b));
  endtask

  task automatic test_indirect();
    fill_rows(0, ROWS - 1);
    keep_index_bits = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h3F);

    // Pair every source with a read consumer and a write consumer
    run_pairs(0, 1, 2, 4);
    check_irq("first pairs");
    clear_status();
    run_pairs(1, 0, 3, 5);
    clear_status();
    run_pairs(2, 3, 0, 5);
    clear_status();
    run_pairs(3, 2, 1, 4);
    check_irq("last pairs");
    clear_status();

    // Run a former source on its own
    set_ports(READY_ALWAYS, 100, OFFER_RANDOM, 60);
    program_stream(3, 32'h0, 200, loop_word(30, 1));
    start_stream(3);
    wait_idle(6'b001000, 8, "former source alone");
    clear_status();

    // Refuse the indirect start in each case of the rule
    program_stream(2, CTRL_INDIRECT | (32'd2 << 4), 0, loop_word(8, 0));
    start_stream(2, 1'b1, "START of a stream indexed by itself");
    rd_mode[3] = READY_LOW;
    program_stream(3, 32'h0, 0, loop_word(64, 1));
    start_stream(3);
    program_stream(1, CTRL_INDIRECT | (32'd3 << 4), 0, loop_word(8, 0));
    start_stream(1, 1'b1, "START indexed by a busy stream");
    program_stream(0, CTRL_INDIRECT | (32'd1 << 4), 0, loop_word(8, 0));
    program_stream(4, CTRL_INDIRECT | (32'd0 << 4), 0, loop_word(8, 0));
    start_stream(4, 1'b1, "START indexed by an indirect stream");
    wr_mode[1] = OFFER_OFF;
    program_stream(2, 32'h0, 64, loop_word(2, 1));
    program_stream(5, CTRL_INDIRECT | (32'd2 << 4), 0, loop_word(16, 0));
    start_stream(5);
    program_stream(1, CTRL_INDIRECT | (32'd2 << 4), 0, loop_word(8, 0));
    start_stream(1, 1'b1, "START indexed by a claimed stream");
    expect_busy(14'h042C, "after the refused indirect starts");
    for (int s = 0; s < STREAMS; s++) check_descriptor(s, "after the refused indirect starts");
    note("indirect start refusals checked");

    // Release the held ports and let everything end
    rd_mode[3] = READY_ALWAYS;
    wr_mode[1] = OFFER_RANDOM;
    wait_idle(6'b101100, 8, "after the refusals");
    keep_index_bits = 1'b0;
    dma_fence(0);
    settle_words();
    read_back(0, ROWS - 1, "final contents");
  endtask

  // ---------------------------------------------------------------------------
  // Age order cases

  // rd words taken while an age order case watches its port
  bit [3:0] age_capture = '0;
  logic [63:0] age_words [4][$];

  always @(posedge clk_core)
    for (int p = 0; p < 4; p++)
      if (age_capture[p] && rd_valid[p] && rd_ready[p]) age_words[p].push_back(rd_data[p]);

  // Hold every port, and keep a DMA read at the head of its buffer behind two responses held by dma_rsp_ready.
  // That read is older than every entry written after it, so it wins the first cycle in which a response
  // entry is free, and the stream offers of that cycle are cancelled but stay.
  task automatic hold_ports_and_dma(input string what);
    longint deadline;
    set_ports(READY_LOW, 100, OFFER_OFF, 100);
    dma_valid_percent = 100;
    dma_rsp_percent = 100;
    dma_rsp_hold = 1'b1;
    for (int row = 1; row <= 3; row++) dma_push(1'b0, row);
    deadline = cycle + 200;
    while ((dma_queue.size() > 0 || dma_offered) && cycle < deadline) @(posedge clk_core);
    if (dma_queue.size() > 0 || dma_offered) fail($sformatf("%s: third DMA read not taken with the responses held", what));
  endtask

  // Rewrite a word's row by DMA and return its settled value
  task automatic settled_word(input int address, output logic [63:0] value);
    fill_rows(address / 8, address / 8);
    if (history[address].size() != 1) fail($sformatf("bench construction: word %0d not settled", address));
    value = history[address][0].value;
  endtask

  // Let the held streams finish and compare the word that rd3 returned from a contested address
  task automatic finish_age_case(input logic [5:0] mask, input int word, input logic [63:0] old_value,
                                 input int address, input string what);
    wait_idle(mask, 8, what);
    wait_dma(what);
    age_capture[3] = 1'b0;
    dma_fence(0);
    settle_words();
    clear_status();
    if (age_words[3].size() != run_length[3]) begin
      fail($sformatf("%s: rd3 moved %0d words, expected %0d", what, age_words[3].size(), run_length[3]));
    end else if (age_words[3][word] !== old_value) begin
      fail($sformatf("%s: rd3 word %0d at address %0d is %h, the later write's word, expected the old word %h",
                     what, word, address, age_words[3][word], old_value));
    end else begin
      note($sformatf("%s: rd3 read address %0d before the write", what, address));
    end
  endtask

  // Stream 0 and stream 3 write a word each in bank 1 at one edge, stream 0's the older, and the DMA takes that
  // cycle. At the next edge stream 3 and wr0 write a read and a write of WORD in bank 0, and the read must win
  // bank 0, because stream 3's word in bank 1 still waits behind stream 0's cancelled offer.
  task automatic age_cancelled_offer(input int ahead);
    localparam int WORD = 8 * 69;
    logic [63:0] old_value;
    string what = "cancelled offer";

    settled_word(WORD, old_value);
    program_stream(0, 32'h0, 8 * 10 + 1, loop_word(ahead + 1, 8));
    program_stream(3, 32'h0, WORD + 2 + ahead, loop_word(ahead + 3, -1));
    program_stream(4, 32'h0, WORD, loop_word(1, 1));
    hold_ports_and_dma(what);
    start_stream(0);
    start_stream(3);
    start_stream(4);
    wait_core(100);

    // Release rd3, then rd0, then wr0 and the DMA responses, one edge apart
    age_words[3].delete();
    age_capture[3] = 1'b1;
    @(posedge clk_core);
    rd_mode[3] = READY_ALWAYS;
    @(posedge clk_core);
    rd_mode[0] = READY_ALWAYS;
    @(posedge clk_core);
    wr_mode[0] = OFFER_ALWAYS;
    dma_rsp_hold = 1'b0;
    finish_age_case(6'b011001, ahead + 2, old_value, WORD, what);
  endtask

  // Stream 1 and wr1 each write a word in bank 1 and then one in bank 0, where wr1 writes WORD, and the DMA takes
  // the cycle after stream 0 has won bank 1. With both entries blocked wr1 offers only its older one, so stream 3's
  // read of WORD, written one edge later, is alone in bank 0 and must read the old word.
  task automatic age_blocked_window(input int ahead);
    localparam int WORD = 8 * 100;
    logic [63:0] old_value;
    string what = "blocked window";

    settled_word(WORD, old_value);
    program_stream(0, 32'h0, 8 * 10 + 1, loop_word(ahead + 1, 8));
    program_stream(1, 32'h0, 8 * 29 + 1 + ahead, loop_word(ahead + 2, -1));
    program_stream(3, 32'h0, WORD - 8 * ahead, loop_word(ahead + 1, 8));
    program_stream(5, 32'h0, WORD + 1, loop_word(2, -1));
    hold_ports_and_dma(what);
    start_stream(0);
    start_stream(1);
    start_stream(3);
    start_stream(5);
    wait_core(100);

    // Release rd0, rd1 and wr1, then rd3 and the DMA responses two edges later
    age_words[3].delete();
    age_capture[3] = 1'b1;
    @(posedge clk_core);
    rd_mode[0] = READY_ALWAYS;
    rd_mode[1] = READY_ALWAYS;
    wr_mode[1] = OFFER_ALWAYS;
    repeat (2) @(posedge clk_core);
    rd_mode[3] = READY_ALWAYS;
    dma_rsp_hold = 1'b0;
    finish_age_case(6'b101011, ahead, old_value, WORD, what);
  endtask

  // A read stream with its port held runs ROB_ENTRIES words ahead into its reorder buffer and one more into
  // its port register. Its next word enters the window one edge after the port takes a word.
  task automatic age_order_cases();
    logic [31:0] config_word;
    int ahead;

    reg_read(REG_CONFIG, config_word);
    ahead = int'(config_word[7:0]) + 1;
    age_cancelled_offer(ahead);
    age_blocked_window(ahead);
    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);
  endtask

  // ---------------------------------------------------------------------------
  // Run: contention at the starvation bound

  task automatic dma_lone_reads(input int count);
    for (int i = 0; i < count; i++) dma_push(1'b0, $urandom_range(255, 0));
  endtask

  task automatic report_bounds(input string what);
    note($sformatf("%s: worst read gap %0d of %0d, first word %0d of %0d, DMA read %0d of %0d edges", what,
                   gap_worst, READ_GAP_LIMIT, first_word_worst, FIRST_WORD_LIMIT, dma_read_worst, DMA_READ_LIMIT));
  endtask

  task automatic test_contention();
    int strides [6] = '{1, 8, 16, -8, 9, 0};

    fill_rows(0, ROWS - 1);
    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);
    dma_valid_percent = 100;
    dma_rsp_percent = 100;
    dma_single = 1'b1;

    // Send all six streams through one bank, with lone DMA reads
    for (int round = 0; round < 2; round++) begin
      int bank = round == 0 ? 5 : 2;
      for (int s = 0; s < 4; s++) program_stream(s, 32'h0, 8 * (24 * s) + bank, loop_word(40, 8), loop_word(2, 0));

      // Write every address once, so that a lost or misplaced write stays visible
      program_stream(4, 32'h0, 8 * 112 + bank, loop_word(36, 8), loop_word(2, 8 * 36));
      program_stream(5, 32'h0, 8 * 184 + bank, loop_word(36, 8), loop_word(2, 8 * 36));
      dma_lone_reads(12);
      for (int s = 0; s < STREAMS; s++) start_stream(round == 0 ? s : STREAMS - 1 - s);
      wait_idle(6'h3F, 12, $sformatf("six streams on bank %0d", bank));
      wait_dma("lone DMA reads");
      dma_fence(0);
      settle_words();
      clear_status();
      report_bounds($sformatf("bank %0d", bank));
    end

    // Crowd banks 0 and 1 with mixed strides, with lone DMA reads
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < STREAMS; s++)
        program_stream(s, 32'h0, 8 * $urandom_range(255, 0) + $urandom_range(1, 0),
                       loop_word($urandom_range(48, 24), strides[$urandom_range(5, 0)]),
                       loop_word(2, strides[$urandom_range(5, 0)]));
      dma_lone_reads(10);
      for (int s = 0; s < STREAMS; s++) start_stream((s + round) % STREAMS);
      wait_idle(6'h3F, 12, $sformatf("mixed strides, round %0d", round));
      wait_dma("lone DMA reads");
      dma_fence(0);
      settle_words();
      clear_status();
    end
    report_bounds("mixed strides");
    dma_single = 1'b0;

    // Decide a read and a write of one word by the age order
    age_order_cases();
    read_back(0, ROWS - 1, "final contents");
  endtask

  // ---------------------------------------------------------------------------
  // Run: two unit-stride streams that meet in one bank

  task automatic test_collide();
    int pairs [6][2] = '{'{0, 1}, '{1, 3}, '{3, 0}, '{2, 3}, '{4, 0}, '{5, 2}};
    longint first_start;
    longint second_start;

    fill_rows(0, ROWS - 1);
    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);

    // Sweep the bank offset so that one trial of each pair meets head on
    foreach (pairs[i]) begin
      int first = pairs[i][0];
      int second = pairs[i][1];
      int worst = 0;
      meetings = 0;
      for (int offset = 0; offset < 8; offset++) begin
        program_stream(first, 32'h0, 8 * (16 * first), loop_word(96, 1));
        program_stream(second, 32'h0, 8 * (16 * second + 100) + offset, loop_word(96, 1));
        start_stream(first);
        first_start = apb_done_cycle;
        start_stream(second);
        second_start = apb_done_cycle;

        // Allow the meeting and one lost cycle, then demand full rate
        rate_from = second_start + 10 + 8;
        wait_idle(6'(1 << first) | 6'(1 << second), 8, $sformatf("streams %0d and %0d", first, second));
        rate_from = -1;
        if (first_word_cycle[second] - second_start > 10) meetings++;
        if (second_start - first_start > worst) worst = int'(second_start - first_start);
        settle_words();
      end
      clear_status();
      // A write stream always loses the meeting to the lower read stream, and its input buffer hides the lost cycle.
      if (first < 4 && second < 4 && meetings == 0)
        fail($sformatf("bench construction: streams %0d and %0d never met in a bank", first, second));
      note($sformatf("streams %0d and %0d at full rate for every bank offset, %0d lost cycles before that, starts up to %0d edges apart",
                     first, second, meetings, worst));
    end
    dma_fence(0);
    settle_words();
    read_back(0, ROWS - 1, "final contents");
  endtask

  // ---------------------------------------------------------------------------
  // Run: port trace of a contention scenario against the reference model

  localparam string TRACE_FILE = "tests/cases/port_trace.txt";

  int trace_rob = -1;
  int trace_end = -1;
  bit trace_programmed [STREAMS] = '{default: 1'b0};
  logic [31:0] trace_descriptor [STREAMS][5];
  int trace_start_stream [$];
  int trace_start_idle [$];
  int trace_start_edge [$];

  function automatic int trace_port(string name);
    for (int port = 0; port < TRACE_PORTS; port++)
      if (trace_port_names[port] == name) return port;
    return -1;
  endfunction

  function automatic int token_count(string line);
    int count = 0;
    bit in_token = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      bit blank = line[i] == " " || line[i] == "\t" || line[i] == "\r";
      if (!blank && !in_token) count++;
      in_token = !blank;
    end
    return count;
  endfunction

  // Read the trace file, and fail on any line that does not parse
  function automatic void read_trace();
    int fd;
    int line_number = 0;
    string line;
    string keyword;
    int fields;
    int tokens;
    int values [3];
    logic [31:0] words [5];
    fd = $fopen(TRACE_FILE, "r");
    if (fd == 0) begin
      fail($sformatf("trace: cannot open %s", TRACE_FILE));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      tokens = token_count(line);
      if (keyword == "stream") begin
        fields = $sscanf(line, "%s %d %h %h %h %h %h", keyword, values[0], words[0], words[1], words[2], words[3], words[4]);
        if (fields == 7 && tokens == 7 && values[0] >= 0 && values[0] < STREAMS) begin
          for (int index = 0; index < 5; index++) trace_descriptor[values[0]][index] = words[index];
          trace_programmed[values[0]] = 1'b1;
          continue;
        end
      end else if (keyword == "start") begin
        fields = $sscanf(line, "%s %d %d %d", keyword, values[0], values[1], values[2]);
        if (fields == 4 && tokens == 4 && values[0] >= 0 && values[0] < STREAMS) begin
          trace_start_stream.push_back(values[0]);
          trace_start_idle.push_back(values[1]);
          trace_start_edge.push_back(values[2]);
          continue;
        end
      end else if (keyword == "dma") begin
        fields = $sscanf(line, "%s %d %d %d", keyword, values[0], values[1], values[2]);
        if (fields == 4 && tokens == 4 && values[1] >= 0 && values[1] <= 1 && values[2] >= 0 && values[2] < ROWS) begin
          trace_dma_edge.push_back(values[0]);
          trace_dma_write.push_back(values[1][0]);
          trace_dma_row.push_back(values[2]);
          continue;
        end
      end else if (keyword == "rob" || keyword == "end") begin
        fields = $sscanf(line, "%s %d", keyword, values[0]);
        if (fields == 2 && tokens == 2) begin
          if (keyword == "rob") trace_rob = values[0];
          else trace_end = values[0];
          continue;
        end
      end else if (trace_port(keyword) >= 0) begin
        fields = $sscanf(line, "%s %d", keyword, values[0]);
        if (fields == 2 && tokens == 2) begin
          trace_edges[trace_port(keyword)].push_back(values[0]);
          continue;
        end
      end
      fail($sformatf("trace: %s line %0d does not parse: %s", TRACE_FILE, line_number, line));
    end
    $fclose(fd);
    if (trace_rob < 0 || trace_end < 0 || trace_start_stream.size() == 0)
      fail($sformatf("trace: %s lacks its rob, end or start lines", TRACE_FILE));
  endfunction

  task automatic test_trace();
    logic [31:0] config_word;
    realtime rise_time;
    longint rise_ps;
    int transfers = 0;
    int errors_before;

    read_trace();
    if (errors > 0) return;
    errors_before = errors;
    for (int port = 0; port < TRACE_PORTS; port++) transfers += trace_edges[port].size();
    note($sformatf("%0d transfers up to edge %0d read from %s", transfers, trace_end, TRACE_FILE));

    // Check that the trace was made for this ROB depth
    reg_read(REG_CONFIG, config_word);
    if (int'(config_word[7:0]) != trace_rob)
      fail($sformatf("trace: made for ROB_ENTRIES %0d, the block reports %0d", trace_rob, config_word[7:0]));

    fill_rows(0, ROWS - 1);
    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);
    dma_valid_percent = 100;
    dma_rsp_percent = 100;
    for (int s = 0; s < STREAMS; s++)
      if (trace_programmed[s])
        program_stream(s, 32'h0, int'(trace_descriptor[s][0]), trace_descriptor[s][1], trace_descriptor[s][2],
                       trace_descriptor[s][3], trace_descriptor[s][4]);

    // Wait for the pclk rise at 8.301 ns plus a multiple of 1470 ns, where both clocks repeat their phases.
    // The START edges then fall at the clk_core counts that model/trace.py derives from the same clocks.
    // $realtime is copied into a variable first because Verilator truncated it to whole ns inside the product.
    do begin
      @(posedge pclk);
      rise_time = $realtime;
      rise_ps = longint'(rise_time * 1000.0);
    end while ((rise_ps - 8301) % 1470000 != 0);

    // Start the streams with their idle pclk cycles between the writes
    foreach (trace_start_stream[i]) begin
      wait_pclk(trace_start_idle[i]);
      start_stream(trace_start_stream[i]);
      if (i == 0) trace_origin = apb_done_cycle;
      if (apb_done_cycle - trace_origin != trace_start_edge[i])
        fail($sformatf("bench construction: START of stream %0d at edge %0d, the trace expects edge %0d",
                       trace_start_stream[i], apb_done_cycle - trace_origin, trace_start_edge[i]));
    end
    note($sformatf("%0d streams started", trace_start_stream.size()));

    // Let the trace run out, and watch for stray transfers a while longer
    while (cycle < trace_origin + trace_end + 40) @(posedge clk_core);
    trace_origin = -1;
    for (int port = 0; port < TRACE_PORTS; port++)
      if (trace_edges[port].size() > 0)
        fail($sformatf("trace: %0d %s transfers never came, the first due at edge %0d", trace_edges[port].size(),
                       trace_port_names[port], trace_edges[port][0]));
    if (trace_dma_edge.size() > 0) fail("trace: DMA requests left unsent");
    if (errors == errors_before) note("every transfer at its expected edge");

    // Settle the streams and read the scratchpad back
    wait_idle(6'h3F, 8, "trace");
    wait_dma("trace");
    dma_fence(0);
    settle_words();
    read_back(0, ROWS - 1, "final contents");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int s = 0; s < STREAMS; s++) begin
      run_started[s] = 1'b0;
      run_active[s] = 1'b0;
      run_serving[s] = 1'b0;
      run_killed[s] = 1'b0;
      run_indirect[s] = 1'b0;
      run_expect_done[s] = 1'b0;
      run_either[s] = 1'b0;
      run_words[s] = 0;
      run_length[s] = 0;
      run_source[s] = 0;
      first_word_cycle[s] = -1;
      last_word_cycle[s] = -1;
    end
    $display("brenta_smi_tb: test %s, seed %0d", test_name, seed);

    bring_up();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "dma": test_dma();
      "backpressure": test_backpressure();
      "repeat": test_repeat();
      "refusals": test_refusals();
      "indirect": test_indirect();
      "contention": test_contention();
      "collide": test_collide();
      "trace": test_trace();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(20);
    note($sformatf("finished, %0d DMA lines and %0d APB accesses", dma_lines, apb_accesses));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #60000;
    fail("watchdog: the run did not finish in 60 us");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
