module vc_srf_bank (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic [5:0]      select,
    input  logic [5:0][7:0] row,
    input  logic [63:0]     link_data,
    input  logic [1:0][63:0] drain_data,
    output logic [63:0]     rdata
);

    logic        enable_q;
    logic        write_q;
    logic [7:0]  row_q;
    logic [63:0] wdata_q;
    logic [7:0]  row_next;
    logic [63:0] wdata_next;
    logic        access;
    logic        access_clk;
    logic        writing;
    logic        write_clk;

    // requesters 2 and 3 are the drains, 4 is the link-in write
    assign access = |select;
    assign writing = select[2] | select[3] | select[4];

    always_comb begin
        row_next = '0;
        for (int r = 0; r < 6; r++) begin
            row_next = row_next | (row[r] & {8{select[r]}});
        end
    end

    assign wdata_next = (drain_data[0] & {64{select[2]}}) | (drain_data[1] & {64{select[3]}}) | (link_data & {64{select[4]}});

    // macro inputs straight from flops
    always_ff @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            enable_q <= access;
            write_q <= writing;
        end
    end

    vc_clock_gate u_access_gate (
        .clk(clk),
        .enable(access),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    always_ff @(posedge access_clk) begin
        row_q <= row_next;
    end

    vc_clock_gate u_write_gate (
        .clk(clk),
        .enable(writing),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
        wdata_q <= wdata_next;
    end

    vc_sram_256x64 u_sram (
        .clk(clk),
        .enable(enable_q),
        .write(write_q),
        .addr(row_q),
        .wdata(wdata_q),
        .rdata(rdata)
    );

endmodule
