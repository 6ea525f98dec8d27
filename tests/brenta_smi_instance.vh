// Brenta-SMI under test

// Idle write, DMA request and APB inputs
reg [1:0] wr_valid = 2'b00;
reg [63:0] wr_data = 64'd0;
reg dma_req_valid = 1'b0;
reg dma_req_write = 1'b0;
reg [7:0] dma_req_row = 8'd0;
reg [511:0] dma_req_data = 512'd0;
reg psel = 1'b0;
reg penable = 1'b0;
reg pwrite = 1'b0;
reg [11:0] paddr = 12'd0;
reg [31:0] pwdata = 32'd0;

// Outputs
wire [3:0] rd_valid;
wire [3:0] rd_last;
wire [1:0] wr_ready;
wire [63:0] rd_data [0:3];
wire dma_req_ready;
wire dma_rsp_valid;
wire [511:0] dma_rsp_data;
wire [31:0] prdata;
wire pready;
wire pslverr;
wire irq;
wire [15:0] scan_out;

// Block
brenta_smi dut (
  .clk_core(clk_core), .rst_core_n(rst_core_n),
  .rd0_valid(rd_valid[0]), .rd0_ready(rd_ready[0]), .rd0_data(rd_data[0]), .rd0_last(rd_last[0]),
  .rd1_valid(rd_valid[1]), .rd1_ready(rd_ready[1]), .rd1_data(rd_data[1]), .rd1_last(rd_last[1]),
  .rd2_valid(rd_valid[2]), .rd2_ready(rd_ready[2]), .rd2_data(rd_data[2]), .rd2_last(rd_last[2]),
  .rd3_valid(rd_valid[3]), .rd3_ready(rd_ready[3]), .rd3_data(rd_data[3]), .rd3_last(rd_last[3]),
  .wr0_valid(wr_valid[0]), .wr0_ready(wr_ready[0]), .wr0_data(wr_data),
  .wr1_valid(wr_valid[1]), .wr1_ready(wr_ready[1]), .wr1_data(wr_data),
  .dma_req_valid(dma_req_valid), .dma_req_ready(dma_req_ready), .dma_req_write(dma_req_write),
  .dma_req_row(dma_req_row), .dma_req_data(dma_req_data),
  .dma_rsp_valid(dma_rsp_valid), .dma_rsp_ready(dma_rsp_ready), .dma_rsp_data(dma_rsp_data),
  .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite),
  .paddr(paddr), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
  .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
);
