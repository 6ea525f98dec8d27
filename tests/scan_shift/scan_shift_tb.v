// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_BITS = 4096;
  localparam MARGIN = 64;
  localparam PERIOD = 10.0;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [15:0] scan_in = 16'd0;

  reg [3:0] rd_ready = 4'h0;
  reg dma_rsp_ready = 1'b0;

  // Resets stay released, since shift never selects a D input
  reg rst_core_n = 1'b1;
  reg presetn = 1'b1;

  `include "brenta_smi_instance.vh"

  // Chain table and patterns
  integer length [0:CHAINS-1];
  integer on_pclk [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  reg pattern [0:CHAINS*MAX_BITS-1];
  integer bits = 0;
  integer core_edges = 0;
  integer apb_edges = 0;
  integer core_last = 0;
  integer apb_last = 0;
  integer chain;
  integer position;
  integer failed;
  integer seed = 1;
  integer file;
  integer count;
  integer longest;
  integer field_chain;
  integer field_clock;
  integer field_length;
  integer field_invert;
  reg [8*64-1:0] text;
  reg [8*512-1:0] table_path;

  // Invert the bit once for each inverting stage
  function expected_bit(input integer index, input integer bit_index);
    expected_bit = pattern[index*MAX_BITS + bit_index] ^ invert[index][0];
  endfunction

  task automatic sample(input integer index, input integer edges);
    integer bit_index;
    begin
      bit_index = edges - length[index];
      if (bit_index >= 0 && bit_index < bits) begin
        checked[index] = checked[index] + 1;
        if (scan_out[index] !== expected_bit(index, bit_index)) begin
          if (errors[index] < 4)
            $display("shift: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                     index, bit_index, edges, scan_out[index], expected_bit(index, bit_index));
          errors[index] = errors[index] + 1;
        end
      end
    end
  endtask

  task automatic drive(input integer index, input integer edges);
    begin
      if (edges < bits)
        scan_in[index] = pattern[index*MAX_BITS + edges];
      else
        scan_in[index] = $random(seed);
    end
  endtask

  // Read the chain table
  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = 0;
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %0s", table_path);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %s\n", field_chain, field_clock, field_length, field_invert, text);
      if (count == 5 && field_chain >= 0 && field_chain < CHAINS) begin
        length[field_chain] = field_length;
        on_pclk[field_chain] = field_clock;
        invert[field_chain] = (field_length + field_invert) % 2;
      end else begin
        count = $fgets(text, file);
      end
    end
    $fclose(file);

    // Build a walking one, a walking zero and random bits for each chain
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length in %0s", chain, table_path);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    bits = longest + MARGIN;
    if (bits + longest > MAX_BITS) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the pattern store", longest);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (position = 0; position < bits; position = position + 1) begin
        if (position < CHAINS)
          pattern[chain*MAX_BITS + position] = (position == chain);
        else if (position < 2*CHAINS)
          pattern[chain*MAX_BITS + position] = (position != CHAINS + chain);
        else
          pattern[chain*MAX_BITS + position] = $random(seed);
      end
      $display("shift: chain %0d on %0s, %0d flops, scan_out %0s", chain, on_pclk[chain] ? "pclk" : "clk_core",
               length[chain], invert[chain] ? "inverted" : "not inverted");
      if (on_pclk[chain])
        apb_last = (length[chain] + bits > apb_last) ? length[chain] + bits : apb_last;
      else
        core_last = (length[chain] + bits > core_last) ? length[chain] + bits : core_last;
    end
    $display("shift: %0d bits into every chain, %0d clk_core and %0d pclk edges", bits, core_last, apb_last);

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      drive(chain, 0);
  end

  // Run both clocks at 10 ns, pclk a quarter period behind
  initial begin
    #(PERIOD);
    forever #(PERIOD/2) clk_core = ~clk_core;
  end

  initial begin
    #(PERIOD + PERIOD/4);
    forever #(PERIOD/2) pclk = ~pclk;
  end

  // Shift clk_core chains
  always @(posedge clk_core)
    core_edges = core_edges + 1;

  always @(negedge clk_core) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (!on_pclk[chain]) begin
        sample(chain, core_edges);
        drive(chain, core_edges);
      end
    if (core_edges % 200 == 0)
      $display("shift: %0d clk_core edges", core_edges);
  end

  // Shift pclk chains
  always @(posedge pclk)
    apb_edges = apb_edges + 1;

  always @(negedge pclk) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (on_pclk[chain]) begin
        sample(chain, apb_edges);
        drive(chain, apb_edges);
      end
    if (apb_edges % 200 == 0)
      $display("shift: %0d pclk edges", apb_edges);
  end

  // Report once both clocks have shifted every bit out
  initial begin
    wait (bits > 0);
    wait (core_edges >= core_last && apb_edges >= apb_last);
    #(PERIOD);
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] != 0 || checked[chain] != bits) begin
        failed = failed + 1;
        $display("chain %0d FAIL: %0d of %0d bits checked, %0d wrong", chain, checked[chain], bits, errors[chain]);
      end else begin
        $display("chain %0d ok: %0d bits through %0d flops", chain, checked[chain], length[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
