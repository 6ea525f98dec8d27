// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg presetn = 1'b0;
  reg [3:0] rd_ready = 4'hf;
  reg dma_rsp_ready = 1'b1;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;

  integer cycle = 0;
  integer unknown = 0;
  integer checked = 0;
  integer hold_reset = 12;

  `include "brenta_smi_instance.vh"

  always #0.588 clk_core = ~clk_core;
  always #5.0 pclk = ~pclk;

  // Check the control outputs once reset has acted
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle > 4) begin
      checked = checked + 1;
      if (^{rd_valid, rd_last, wr_ready, dma_req_ready, dma_rsp_valid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown core control output at cycle %0d: rd_valid %b rd_last %b wr_ready %b dma_req_ready %b dma_rsp_valid %b",
                   cycle, rd_valid, rd_last, wr_ready, dma_req_ready, dma_rsp_valid);
      end
    end
  end

  always @(negedge pclk) begin
    if (cycle > 40) begin
      checked = checked + 1;
      if (^{pready, pslverr, irq} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown APB control output at %0t: pready %b pslverr %b irq %b", $time, pready, pslverr, irq);
      end
    end
  end

  initial begin
    if ($value$plusargs("hold_reset=%d", hold_reset))
      $display("reset held for %0d pclk cycles", hold_reset);
    $display("applying both resets");
    repeat (hold_reset) @(posedge pclk);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    $display("resets released, running idle");
    repeat (10) @(posedge pclk);
    $display("checked %0d samples, %0d unknown", checked, unknown);
    if (unknown == 0 && checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
