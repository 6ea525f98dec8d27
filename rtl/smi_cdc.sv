// Start and completion crossing

module smi_cdc (
    // pclk side
    input  logic             pclk,
    input  logic             apb_rst,
    input  logic [5:0]       start_accept,
    output logic [5:0]       stream_busy,
    output logic [5:0]       done_event,
    output logic [5:0]       abort_event,
    output logic             core_reset_seen,
    output logic             start_blocked,

    // descriptor registers, pclk domain
    input  logic [5:0]       cfg_indirect,
    input  logic [6*2-1:0]   cfg_source,
    input  logic [6*11-1:0]  cfg_base,
    input  logic [6*64-1:0]  cfg_count,
    input  logic [6*64-1:0]  cfg_stride,

    // core side
    input  logic             clk_core,
    input  logic             core_rst,
    output logic [5:0]       start,
    output logic [6*11-1:0]  desc_base,
    output logic [6*64-1:0]  desc_count,
    output logic [6*64-1:0]  desc_stride,
    output logic [5:0]       desc_indirect,
    output logic [6*2-1:0]   desc_source,
    output logic [5:0]       desc_serving,
    output logic [6*3-1:0]   desc_consumer,
    input  logic [5:0]       active,
    input  logic [5:0]       done
);

    // Handshake state of both halves
    logic [5:0] request_toggle;
    logic [5:0] ack_seen;
    logic [5:0] pending;
    logic       ack_settling;
    logic       apb_hold;
    logic       apb_phase;
    logic       apb_answer;
    logic       core_hold_seen;
    logic [5:0] request_seen;
    logic [5:0] ack_toggle;
    logic       core_hold;
    logic       core_phase;
    logic       core_answer;
    logic       apb_hold_seen;

    // Synchronize the core half into pclk
    logic [5:0] ack_pclk;
    logic [5:0] active_pclk;
    logic       core_hold_pclk;
    logic       core_phase_pclk;
    logic       core_answer_pclk;

    smi_sync #(.WIDTH(6)) u_ack_sync (
        .clk (pclk),
        .d   (ack_toggle),
        .q   (ack_pclk)
    );

    smi_sync #(.WIDTH(6)) u_active_sync (
        .clk (pclk),
        .d   (active),
        .q   (active_pclk)
    );

    smi_sync #(.WIDTH(3)) u_core_reset_sync (
        .clk (pclk),
        .d   ({core_answer, core_phase, core_hold}),
        .q   ({core_answer_pclk, core_phase_pclk, core_hold_pclk})
    );

    // Handshake with the core after an APB reset
    always_ff @(posedge pclk) begin
        if (apb_rst) begin
            apb_hold  <= 1'b1;
            apb_phase <= ~core_answer_pclk;
        end else if (apb_hold && core_answer_pclk == apb_phase) begin
            apb_hold  <= 1'b0;
        end
    end

    // Answer a core reset one edge after the pclk half is cleared.
    // The answer only copies the core's request phase, so it needs no reset and any start value is answered.
    always_ff @(posedge pclk) begin
        if (core_hold_pclk && core_hold_seen) begin
            apb_answer <= core_phase_pclk;
        end
    end

    always_ff @(posedge pclk) begin
        if (apb_rst) begin
            core_hold_seen <= 1'b0;
        end else begin
            core_hold_seen <= core_hold_pclk;
        end
    end

    assign pending = request_toggle ^ ack_seen;

    // Flip a request toggle on every accepted start.
    // The toggles clear one edge after apb_hold rises, so that the core sees the hold before the change.
    always_ff @(posedge pclk) begin
        if (apb_hold || core_hold_pclk) begin
            request_toggle <= '0;
            ack_seen       <= '0;
        end else begin
            request_toggle <= request_toggle ^ start_accept;
            for (int s = 0; s < 6; s++) begin
                if (pending[s] && ack_pclk[s] != ack_seen[s]) begin
                    ack_seen[s] <= ack_pclk[s];
                end
            end
        end
    end

    // Wait after either hold until every acknowledge toggle reads 0.
    // The core clears its toggles only once this side holds, so the cleared value can arrive in any order
    // with the hold and the answer, and a stale 1 would read as the end of the next start.
    always_ff @(posedge pclk) begin
        if (apb_rst || apb_hold || core_hold_pclk) begin
            ack_settling <= 1'b1;
        end else if (ack_pclk == '0) begin
            ack_settling <= 1'b0;
        end
    end

    // Report ends, aborts and BUSY.
    // A core reset aborts every start whose end this side has not seen, taken by the core or not.
    logic pclk_quiet;
    assign pclk_quiet = apb_rst | apb_hold | core_hold_pclk | ack_settling;

    assign done_event      = pclk_quiet ? '0 : pending & (ack_pclk ^ ack_seen);
    assign abort_event     = (core_hold_pclk & ~apb_rst & ~apb_hold) ? pending : '0;
    assign stream_busy     = core_hold_pclk ? '0 : pending | active_pclk;
    assign core_reset_seen = core_hold_pclk;
    assign start_blocked   = core_hold_pclk | apb_hold | ack_settling;

    // Synchronize the pclk half into clk_core
    logic [5:0] request_core;
    logic       apb_hold_core;
    logic       apb_phase_core;
    logic       apb_answer_core;

    smi_sync #(.WIDTH(6)) u_request_sync (
        .clk (clk_core),
        .d   (request_toggle),
        .q   (request_core)
    );

    smi_sync #(.WIDTH(3)) u_apb_reset_sync (
        .clk (clk_core),
        .d   ({apb_answer, apb_phase, apb_hold}),
        .q   ({apb_answer_core, apb_phase_core, apb_hold_core})
    );

    // Handshake with pclk after a core reset
    logic core_release;
    assign core_release = core_hold & ~core_rst & (apb_answer_core == core_phase);

    always_ff @(posedge clk_core) begin
        if (core_rst) begin
            core_hold  <= 1'b1;
            core_phase <= ~apb_answer_core;
        end else if (core_release) begin
            core_hold  <= 1'b0;
        end
    end

    // Answer an APB reset one edge after the core half is cleared.
    // Like apb_answer, this flop only copies a request phase and needs no reset.
    always_ff @(posedge clk_core) begin
        if (apb_hold_core && apb_hold_seen) begin
            core_answer <= apb_phase_core;
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_rst) begin
            apb_hold_seen <= 1'b0;
        end else begin
            apb_hold_seen <= apb_hold_core;
        end
    end

    logic core_quiet;
    assign core_quiet = core_rst | core_hold | apb_hold_core;

    // Take a start once the stream and its source are idle
    logic [5:0] take;
    logic [5:0] source_active;

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            source_active[s] = cfg_indirect[s] & active[{1'b0, cfg_source[2*s +: 2]}];
        end
    end

    assign take = (core_quiet ? '0 : request_core ^ request_seen) & ~active & ~source_active;

    always_ff @(posedge clk_core) begin
        if (core_quiet) begin
            request_seen <= '0;
        end else begin
            for (int s = 0; s < 6; s++) begin
                if (take[s]) begin
                    request_seen[s] <= request_core[s];
                end
            end
        end
    end

    // Acknowledge each stream's end.
    // A core reset leaves ack_toggle as it is until pclk has answered the hold, and clears it as the hold
    // is released. Cleared any earlier, it could reach pclk ahead of the hold and read as a stream's end.
    always_ff @(posedge clk_core) begin
        if (core_release || apb_hold_core) begin
            ack_toggle <= '0;
        end else if (!core_hold) begin
            for (int s = 0; s < 6; s++) begin
                if (done[s] && !core_rst) begin
                    ack_toggle[s] <= request_seen[s];
                end
            end
        end
    end

    // Start each consumer's source in the same event
    logic [3:0] serve;
    logic [2:0] consumer [4];

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            serve[q]    = 1'b0;
            consumer[q] = '0;
            for (int c = 0; c < 6; c++) begin
                if (take[c] && cfg_indirect[c] && cfg_source[2*c +: 2] == q[1:0]) begin
                    serve[q]    = 1'b1;
                    consumer[q] = c[2:0];
                end
            end
        end
    end

    // Select each stream's descriptor fields
    always_comb begin
        for (int s = 0; s < 6; s++) begin
            desc_count[64*s +: 64] = cfg_count[64*s +: 64];
            desc_indirect[s]       = cfg_indirect[s];
            desc_serving[s]        = 1'b0;
            desc_consumer[3*s +: 3] = '0;
            start[s]               = take[s];
        end
        for (int q = 0; q < 4; q++) begin
            if (serve[q]) begin
                desc_count[64*q +: 64] = cfg_count[64*consumer[q] +: 64];
                desc_indirect[q]       = 1'b0;
                desc_serving[q]        = 1'b1;
                desc_consumer[3*q +: 3] = consumer[q];
                start[q]               = 1'b1;
            end
        end
    end

    assign desc_base   = cfg_base;
    assign desc_stride = cfg_stride;
    assign desc_source = cfg_source;

endmodule
