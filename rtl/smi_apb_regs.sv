// APB register block

module smi_apb_regs #(
    parameter int ROB_ENTRIES = 16
) (
    input  logic            pclk,
    input  logic            presetn,
    input  logic            test_mode,
    input  logic            psel,
    input  logic            penable,
    input  logic            pwrite,
    input  logic [11:0]     paddr,
    input  logic [31:0]     pwdata,
    output logic [31:0]     prdata,
    output logic            pready,
    output logic            pslverr,
    output logic            irq,

    // to and from smi_cdc
    output logic            apb_rst,
    output logic [5:0]      start_accept,
    output logic [5:0]      cfg_indirect,
    output logic [6*2-1:0]  cfg_source,
    output logic [6*11-1:0] cfg_base,
    output logic [6*64-1:0] cfg_count,
    output logic [6*64-1:0] cfg_stride,
    input  logic [5:0]      stream_busy,
    input  logic [5:0]      done_event,
    input  logic [5:0]      abort_event,
    input  logic            core_reset_seen,
    input  logic            start_blocked
);

    localparam logic [2:0] OFFSET_CTRL   = 3'd0;
    localparam logic [2:0] OFFSET_BASE   = 3'd1;
    localparam logic [2:0] OFFSET_START  = 3'd6;
    localparam logic [2:0] OFFSET_STATUS = 3'd7;

    localparam logic [1:0] GLOBAL_IRQ_ENABLE = 2'd0;
    localparam logic [1:0] GLOBAL_DONE_ALL   = 2'd1;
    localparam logic [1:0] GLOBAL_BUSY_ALL   = 2'd2;
    localparam logic [1:0] GLOBAL_CONFIG     = 2'd3;

    // Synchronize the APB reset
    smi_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst       (apb_rst)
    );

    assign pready = ~apb_rst;

    // Decode the access
    logic       access;
    logic       write;
    logic       stream_hit;
    logic       global_hit;
    logic [2:0] stream;
    logic [2:0] offset;
    logic [1:0] global_offset;

    assign access        = psel & penable & pready;
    assign write         = access & pwrite;
    assign stream        = paddr[8:6];
    assign offset        = paddr[4:2];
    assign global_offset = paddr[3:2];
    assign stream_hit    = paddr[11:9] == 3'b000 && stream < 3'd6 && !paddr[5];
    assign global_hit    = paddr[11:4] == 8'h20;

    // Registers
    logic [5:0]  indirect;
    logic [1:0]  source     [6];
    logic [10:0] base       [6];
    logic [31:0] loop       [6][4];
    logic [5:0]  done;
    logic [5:0]  aborted;
    logic [5:0]  claimed;
    logic [5:0]  irq_enable;

    // Streams read idle once the core reset is seen
    logic [5:0] claimed_view;
    logic [5:0] busy_view;

    assign claimed_view = core_reset_seen ? '0 : claimed;
    assign busy_view    = stream_busy | claimed_view;

    // Check a START against the refusal rules
    logic [5:0] count_zero;
    logic [5:0] source_refused;

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            count_zero[s] = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (loop[s][k][15:0] == 16'd0) begin
                    count_zero[s] = 1'b1;
                end
            end
            source_refused[s] = indirect[s]
                              & (source[s] == s[1:0] && s < 4
                                 || busy_view[{1'b0, source[s]}]
                                 || indirect[{1'b0, source[s]}]);
        end
    end

    logic start_write;
    logic start_refused;
    logic descriptor_write;
    logic descriptor_refused;

    assign descriptor_write   = write & stream_hit & offset < OFFSET_START;
    assign descriptor_refused = descriptor_write & busy_view[stream];
    assign start_write        = write & stream_hit & offset == OFFSET_START & pwdata[0];
    assign start_refused      = start_write
                              & (busy_view[stream] | count_zero[stream] | source_refused[stream] | start_blocked);

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            start_accept[s] = start_write & ~start_refused & stream == s[2:0];
        end
    end

    assign pslverr = access & (~(stream_hit | global_hit) | descriptor_refused | start_refused);

    // Write the descriptors
    always_ff @(posedge pclk) begin
        if (apb_rst) begin
            indirect <= '0;
            for (int s = 0; s < 6; s++) begin
                source[s] <= '0;
                base[s]   <= '0;
                for (int k = 0; k < 4; k++) begin
                    loop[s][k] <= '0;
                end
            end
        end else if (descriptor_write && !descriptor_refused) begin
            for (int s = 0; s < 6; s++) begin
                if (stream == s[2:0]) begin
                    if (offset == OFFSET_CTRL) begin
                        indirect[s] <= pwdata[0];
                        source[s]   <= pwdata[5:4];
                    end
                    if (offset == OFFSET_BASE) begin
                        base[s] <= pwdata[10:0];
                    end
                    for (int k = 0; k < 4; k++) begin
                        if (offset == 3'(k + 2)) begin
                            loop[s][k] <= pwdata;
                        end
                    end
                end
            end
        end
    end

    // Update status and interrupt enables
    logic       status_write;
    logic       done_all_write;
    logic [5:0] clear_done;
    logic [5:0] clear_aborted;

    assign status_write   = write & stream_hit & offset == OFFSET_STATUS;
    assign done_all_write = write & global_hit & global_offset == GLOBAL_DONE_ALL;

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            clear_done[s]    = status_write & stream == s[2:0] & pwdata[1]
                             | done_all_write & pwdata[s];
            clear_aborted[s] = status_write & stream == s[2:0] & pwdata[2]
                             | done_all_write & pwdata[8 + s];
        end
    end

    always_ff @(posedge pclk) begin
        if (apb_rst) begin
            done       <= '0;
            aborted    <= '0;
            irq_enable <= '0;
        end else begin
            done    <= done_event | (done & ~clear_done);
            aborted <= abort_event | (aborted & ~clear_aborted);
            if (write && global_hit && global_offset == GLOBAL_IRQ_ENABLE) begin
                irq_enable <= pwdata[5:0];
            end
        end
    end

    // Claim a consumer's source until the consumer ends
    always_ff @(posedge pclk) begin
        if (apb_rst || core_reset_seen) begin
            claimed <= '0;
        end else begin
            for (int c = 0; c < 6; c++) begin
                if (indirect[c] && (done_event[c] || abort_event[c])) begin
                    claimed[{1'b0, source[c]}] <= 1'b0;
                end
            end
            for (int c = 0; c < 6; c++) begin
                if (start_accept[c] && indirect[c]) begin
                    claimed[{1'b0, source[c]}] <= 1'b1;
                end
            end
        end
    end

    assign irq = |((done | aborted) & irq_enable);

    // Read back
    always_comb begin
        prdata = '0;
        if (psel && stream_hit) begin
            for (int s = 0; s < 6; s++) begin
                if (stream == s[2:0]) begin
                    case (offset)
                        3'd0: prdata = {26'd0, source[s], 3'd0, indirect[s]};
                        3'd1: prdata = {21'd0, base[s]};
                        3'd2: prdata = loop[s][0];
                        3'd3: prdata = loop[s][1];
                        3'd4: prdata = loop[s][2];
                        3'd5: prdata = loop[s][3];
                        3'd7: prdata = {28'd0, claimed_view[s], aborted[s], done[s], busy_view[s]};
                        default: prdata = '0;
                    endcase
                end
            end
        end else if (psel && global_hit) begin
            case (global_offset)
                GLOBAL_IRQ_ENABLE: prdata = {26'd0, irq_enable};
                GLOBAL_DONE_ALL:   prdata = {18'd0, aborted, 2'd0, done};
                GLOBAL_BUSY_ALL:   prdata = {18'd0, claimed_view, 2'd0, busy_view};
                GLOBAL_CONFIG:     prdata = {16'd0, 4'd8, 4'd6, 8'(ROB_ENTRIES)};
                default:           prdata = '0;
            endcase
        end
    end

    logic unused_byte_address;
    assign unused_byte_address = ^paddr[1:0];

    // Hand the descriptor registers to the crossing
    always_comb begin
        for (int s = 0; s < 6; s++) begin
            cfg_indirect[s]          = indirect[s];
            cfg_source[2*s +: 2]     = source[s];
            cfg_base[11*s +: 11]     = base[s];
            for (int k = 0; k < 4; k++) begin
                cfg_count[64*s + 16*k +: 16]  = loop[s][k][15:0];
                cfg_stride[64*s + 16*k +: 16] = loop[s][k][31:16];
            end
        end
    end

endmodule
