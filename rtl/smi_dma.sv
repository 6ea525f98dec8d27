// DMA line port

module smi_dma (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // DMA request
    input  logic         dma_req_valid,
    output logic         dma_req_ready,
    input  logic         dma_req_write,
    input  logic [7:0]   dma_req_row,
    input  logic [511:0] dma_req_data,

    // DMA response
    output logic         dma_rsp_valid,
    input  logic         dma_rsp_ready,
    output logic [511:0] dma_rsp_data,

    // request buffer head, to the scheduler and banks
    output logic         head_ready,
    output logic         head_write,
    output logic [7:0]   head_row,
    output logic [511:0] head_data,
    output logic         head_new,
    input  logic         grant,

    // line in the bank read registers
    input  logic         line_valid,
    input  logic [511:0] line_data
);

    logic [1:0]   req_valid_q;
    logic [1:0]   req_write_q;
    logic [7:0]   req_row_q [2];
    logic [511:0] req_data_q [2];
    logic         req_head_q;
    logic         req_tail_q;
    logic         enqueue;
    logic [1:0]   req_load;

    // Accept a request while an entry is free
    assign dma_req_ready = ~&req_valid_q & ~rst;
    assign enqueue = dma_req_valid & dma_req_ready;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            req_load[i] = enqueue & (req_tail_q == 1'(i));
        end
    end

    logic [1:0] req_valid_next;
    logic [1:0] req_write_next;
    logic       req_head_next;

    // Track request entries
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            req_valid_next[i] = req_load[i] | (req_valid_q[i] & ~(grant & (req_head_q == 1'(i))));
            req_write_next[i] = req_load[i] ? dma_req_write : req_write_q[i];
        end
        req_head_next = req_head_q ^ grant;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            req_valid_q <= '0;
            req_head_q <= 1'b0;
            req_tail_q <= 1'b0;
        end else begin
            req_valid_q <= req_valid_next;
            req_head_q <= req_head_next;
            req_tail_q <= req_tail_q ^ enqueue;
        end
    end

    // Store request entries behind clock gates
    for (genvar i = 0; i < 2; i++) begin : g_request
        logic         gclk;
        logic [7:0]   row;
        logic [511:0] data;

        smi_clock_gate u_gate (
            .clk     (clk),
            .enable  (req_load[i] | rst),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            row <= dma_req_row;
            data <= dma_req_data;
        end

        assign req_row_q[i] = row;
        assign req_data_q[i] = data;
    end

    always_ff @(posedge clk) begin
        req_write_q <= req_write_next;
    end

    // Present the head
    assign head_row = req_row_q[req_head_q];
    assign head_data = req_data_q[req_head_q];

    // Flag a new head so that the scheduler can age it
    assign head_new = (grant & (req_valid_q[~req_head_q] | enqueue)) | (~req_valid_q[req_head_q] & enqueue);

    logic [1:0]   rsp_valid_q;
    logic [511:0] rsp_data_q [2];
    logic         rsp_head_q;
    logic         rsp_tail_q;
    logic [1:0]   reserved_q;
    logic [1:0]   reserved_next;
    logic [1:0]   rsp_load;
    logic [1:0]   line_load;
    logic         rsp_pop;
    logic         rsp_arrive;
    logic [1:0]   written_q;

    // Reserve a response entry with each grant
    assign rsp_pop = dma_rsp_valid & dma_rsp_ready;
    assign reserved_next = reserved_q + 2'(grant) - 2'(rsp_pop);

    // Delay each write grant to the edge at which a read line would arrive
    // A write is answered as late as a read granted in the same cycle, so that responses
    // leave in request order without a tag.
    always_ff @(posedge clk) begin
        if (rst) begin
            written_q <= '0;
        end else begin
            written_q <= {written_q[0], grant & head_write};
        end
    end

    assign rsp_arrive = line_valid | written_q[1];

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            rsp_load[i] = rsp_arrive & (rsp_tail_q == 1'(i));
            line_load[i] = line_valid & (rsp_tail_q == 1'(i));
        end
    end

    // Track response entries
    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid_q <= '0;
            rsp_head_q <= 1'b0;
            rsp_tail_q <= 1'b0;
            reserved_q <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (rsp_load[i]) begin
                    rsp_valid_q[i] <= 1'b1;
                end else if (rsp_pop && rsp_head_q == 1'(i)) begin
                    rsp_valid_q[i] <= 1'b0;
                end
            end
            if (rsp_arrive) begin
                rsp_tail_q <= ~rsp_tail_q;
            end
            if (rsp_pop) begin
                rsp_head_q <= ~rsp_head_q;
            end
            reserved_q <= reserved_next;
        end
    end

    // Register the head's readiness and direction
    // Both are formed from the next state so that the scheduler and the bank write enables
    // start from flops. The head is ready only with a response entry to spare, for a write too.
    always_ff @(posedge clk) begin
        if (rst) begin
            head_ready <= 1'b0;
        end else begin
            head_ready <= req_valid_next[req_head_next] & (reserved_next != 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        head_write <= req_write_next[req_head_next];
    end

    // Store read lines behind clock gates
    // A write response leaves the entry's line as it was, since its data are ignored.
    for (genvar i = 0; i < 2; i++) begin : g_response
        logic         gclk;
        logic [511:0] data;

        smi_clock_gate u_gate (
            .clk     (clk),
            .enable  (line_load[i] | rst),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            data <= line_data;
        end

        assign rsp_data_q[i] = data;
    end

    // Return responses in request order, never in reset
    assign dma_rsp_valid = rsp_valid_q[rsp_head_q] & ~rst;
    assign dma_rsp_data = rsp_data_q[rsp_head_q];

endmodule
