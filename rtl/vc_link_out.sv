module vc_link_out (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic [1:0]       read_grant,
    input  logic [2:0]       read_bank,
    input  logic [7:0][63:0] bank_rdata,
    input  logic             link_out_ready,
    output logic [63:0]      link_out_data,
    output logic             link_out_stream,
    output logic             link_out_valid,
    output logic             credit,
    output logic [1:0]       pending
);

    logic        stage1_valid;
    logic        stage2_valid;
    logic        stage1_stream;
    logic        stage2_stream;
    logic [2:0]  stage1_bank;
    logic [2:0]  stage2_bank;
    logic [64:0] entry [4];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [2:0]  occupancy;
    logic        arriving;
    logic [64:0] land_entry;
    logic        advance;
    logic        taken;
    logic [64:0] out_next;
    logic        out_enable;
    logic        out_clk;

    // read return, two cycles after the grant
    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage1_stream <= 1'b0;
            stage2_stream <= 1'b0;
            stage1_bank <= '0;
            stage2_bank <= '0;
        end else begin
            stage1_valid <= |read_grant;
            stage2_valid <= stage1_valid;
            stage1_stream <= read_grant[1];
            stage2_stream <= stage1_stream;
            stage1_bank <= read_bank;
            stage2_bank <= stage1_bank;
        end
    end

    assign arriving = stage2_valid;
    assign land_entry = {stage2_stream, bank_rdata[stage2_bank]};

    // read-ahead queue
    assign occupancy = write_ptr - read_ptr;
    assign credit = ({1'b0, occupancy} + {3'd0, stage1_valid} + {3'd0, stage2_valid}) <= 4'd3;

    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [64:0] stored;

        assign entry_enable = arriving & (write_ptr[1:0] == 2'(k));

        vc_clock_gate u_entry_gate (
            .clk(clk),
            .enable(entry_enable),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= land_entry;
        end

        assign entry[k] = stored;
    end

    // output register
    assign taken = link_out_valid & link_out_ready;
    assign advance = (occupancy != 3'd0) & (!link_out_valid | link_out_ready);
    assign out_next = rst ? 65'd0 : entry[read_ptr[1:0]];
    assign out_enable = rst | advance;

    vc_clock_gate u_out_gate (
        .clk(clk),
        .enable(out_enable),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
        link_out_stream <= out_next[64];
        link_out_data <= out_next[63:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
            read_ptr <= '0;
            link_out_valid <= 1'b0;
        end else begin
            if (arriving) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (advance) begin
                read_ptr <= read_ptr + 3'd1;
                link_out_valid <= 1'b1;
            end else if (link_out_ready) begin
                link_out_valid <= 1'b0;
            end
        end
    end

    // words of each stream between the read grant and the link
    for (genvar s = 0; s < 2; s++) begin : g_pending
        logic       sent;
        logic [2:0] outstanding;

        assign sent = taken & (link_out_stream == 1'(s));

        always_ff @(posedge clk) begin
            if (rst) begin
                outstanding <= '0;
            end else begin
                outstanding <= outstanding + {2'd0, read_grant[s]} - {2'd0, sent};
            end
        end

        assign pending[s] = (outstanding != 3'd0);
    end

endmodule
