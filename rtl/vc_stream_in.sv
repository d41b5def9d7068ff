module vc_stream_in (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic            stall,
    input  logic            pop,
    input  logic            finish,
    input  logic [1:0]      count,
    input  logic [1:0]      end_count,
    input  logic            region_ready,
    input  logic            refill_grant,
    input  logic [2:0]      refill_bank,
    input  logic [7:0][63:0] bank_rdata,
    output logic [31:0]     head,
    output logic            refill_request,
    output logic            starving,
    output logic            pop_error,
    output logic            empty
);

    logic [63:0] pair [4];
    logic [3:0]  read_ptr;
    logic [2:0]  land_ptr;
    logic [2:0]  issue_ptr;
    logic [3:0]  level;
    logic [3:0]  committed;
    logic [2:0]  needed;
    logic        stage1_valid;
    logic        stage2_valid;
    logic [2:0]  stage1_bank;
    logic [2:0]  stage2_bank;
    logic        arriving;
    logic [63:0] land_data;
    logic        popping;
    logic        discarding;
    logic [3:0]  advance;
    logic [3:0]  next_ptr;
    logic [3:0]  remaining;
    logic [63:0] next_pair;
    logic [31:0] next_word;
    logic [31:0] head_next;
    logic        head_enable;
    logic        head_clk;

    // occupancy
    assign level = {land_ptr, 1'b0} - read_ptr;
    assign committed = {issue_ptr, 1'b0} - read_ptr;
    assign empty = (level == 4'd0) & (issue_ptr == land_ptr);
    // words that the next three words use: their pops and the high halves that
    // their si_end discards; a word in flight lands by the end of the next cycle,
    // before any word that a request made now could hold, so it counts as held
    assign needed = {1'b0, count} + {1'b0, end_count};
    assign starving = committed < {1'b0, needed};

    // ask for a 64-bit word while the buffer has room for it beside the words in flight
    assign refill_request = region_ready & (committed <= 4'd6);

    // refill return, two cycles after the grant
    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage1_bank <= '0;
            stage2_bank <= '0;
        end else begin
            stage1_valid <= refill_grant;
            stage2_valid <= stage1_valid;
            stage1_bank <= refill_bank;
            stage2_bank <= stage1_bank;
        end
    end

    assign arriving = stage2_valid;
    assign land_data = bank_rdata[stage2_bank];

    for (genvar k = 0; k < 4; k++) begin : g_pair
        logic        pair_enable;
        logic        pair_clk;
        logic [63:0] stored;

        assign pair_enable = arriving & (land_ptr[1:0] == 2'(k));

        vc_clock_gate u_pair_gate (
            .clk(clk),
            .enable(pair_enable),
            .test_enable(scan_en),
            .gated_clk(pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            stored <= land_data;
        end

        assign pair[k] = stored;
    end

    // pop, then discard a high half after si_end
    assign popping = pop & (level != 4'd0);
    assign discarding = finish & (read_ptr[0] ^ popping);
    assign advance = {3'd0, popping} + {3'd0, discarding};
    assign next_ptr = read_ptr + advance;
    assign remaining = level - advance;
    assign pop_error = pop & !stall & (level == 4'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_ptr <= '0;
            land_ptr <= '0;
            issue_ptr <= '0;
        end else begin
            if (!stall) begin
                read_ptr <= next_ptr;
            end
            if (arriving) begin
                land_ptr <= land_ptr + 3'd1;
            end
            if (refill_grant) begin
                issue_ptr <= issue_ptr + 3'd1;
            end
        end
    end

    // head register
    assign next_pair = pair[next_ptr[2:1]];
    assign next_word = next_ptr[0] ? next_pair[63:32] : next_pair[31:0];

    always_comb begin
        if (rst) begin
            head_next = '0;
        end else if (remaining != 4'd0) begin
            head_next = next_word;
        end else if (arriving) begin
            head_next = land_data[31:0];
        end else begin
            head_next = '0;
        end
    end

    // the stall reaches only this enable, the read pointer and the error pulse
    assign head_enable = rst | (!stall & (advance != 4'd0)) | ((level == 4'd0) & arriving);

    vc_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_enable),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= head_next;
    end

endmodule
