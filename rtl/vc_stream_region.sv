module vc_stream_region #(
    parameter logic [10:0] RESET_BASE = 11'h000,
    parameter logic [10:0] RESET_LIMIT = 11'h1FF
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        base_write,
    input  logic        limit_write,
    input  logic [10:0] desc_data,
    input  logic        idle,
    input  logic        write_step,
    input  logic        read_step,
    output logic [10:0] base,
    output logic [10:0] limit,
    output logic [10:0] write_addr,
    output logic [10:0] read_addr,
    output logic        empty,
    output logic        full,
    output logic        limit_dropped
);

    logic [10:0] shadow_base;
    logic        shadow_enable;
    logic        shadow_clk;
    logic        apply;
    logic        active_enable;
    logic        active_clk;
    logic [11:0] level;
    logic [11:0] size;
    logic [11:0] size_next;
    logic [10:0] write_next;
    logic [10:0] read_next;

    // descriptor write
    assign apply = limit_write & idle;
    assign limit_dropped = limit_write & !idle;
    assign shadow_enable = rst | base_write;
    assign active_enable = rst | apply;

    vc_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(shadow_enable),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (rst) begin
            shadow_base <= RESET_BASE;
        end else begin
            shadow_base <= desc_data;
        end
    end

    vc_clock_gate u_active_gate (
        .clk(clk),
        .enable(active_enable),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    // a limit below the base wraps through the top of the SRF
    assign size_next = {1'b0, desc_data - shadow_base} + 12'd1;

    always_ff @(posedge active_clk) begin
        if (rst) begin
            base <= RESET_BASE;
            limit <= RESET_LIMIT;
            size <= {1'b0, RESET_LIMIT - RESET_BASE} + 12'd1;
        end else begin
            base <= shadow_base;
            limit <= desc_data;
            size <= size_next;
        end
    end

    // circular pointers
    assign write_next = (write_addr == limit) ? base : write_addr + 11'd1;
    assign read_next = (read_addr == limit) ? base : read_addr + 11'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_addr <= RESET_BASE;
            read_addr <= RESET_BASE;
            level <= '0;
        end else if (apply) begin
            write_addr <= shadow_base;
            read_addr <= shadow_base;
        end else begin
            if (write_step) begin
                write_addr <= write_next;
            end
            if (read_step) begin
                read_addr <= read_next;
            end
            level <= level + {11'd0, write_step} - {11'd0, read_step};
        end
    end

    assign empty = (level == '0);
    assign full = (level == size);

endmodule
