`timescale 1ns / 1ps

module scan_shift_tb;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic [8:0]   scan_in = 'x;
    logic [8:0]   scan_out;
    logic [63:0]  link_out_data;
    logic [31:0]  ring_out_data;
    logic [31:0]  xch_out;
    logic [3:0]   ring_out_addr;
    logic [2:0]   ring_out_cluster;
    logic [1:0]   ring_out_op;
    logic [1:0]   link_in_ready;
    logic         link_out_stream;
    logic         link_out_valid;
    logic         ring_out_valid;
    logic         seq_stall_req;
    int           cycles;
    int           turn;
    int           ring_mask;

    vc_cluster dut (
        .clk(clk),
        .rst_n(1'b1),
        .seq_instr(256'd0),
        .seq_imm(32'd0),
        .seq_stall(1'b0),
        .seq_stall_req(seq_stall_req),
        .xch_in(32'd0),
        .xch_out(xch_out),
        .link_in_data(64'd0),
        .link_in_stream(1'b0),
        .link_in_valid(1'b0),
        .link_in_ready(link_in_ready),
        .link_out_data(link_out_data),
        .link_out_stream(link_out_stream),
        .link_out_valid(link_out_valid),
        .link_out_ready(1'b0),
        .ring_clk(ring_clk),
        .ring_rst_n(1'b1),
        .ring_in_valid(1'b0),
        .ring_in_op(2'd0),
        .ring_in_cluster(3'd0),
        .ring_in_addr(4'd0),
        .ring_in_data(32'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_op(ring_out_op),
        .ring_out_cluster(ring_out_cluster),
        .ring_out_addr(ring_out_addr),
        .ring_out_data(ring_out_data),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // both clocks at 100 MHz, ring_clk a quarter period behind
    always #5 clk = !clk;

    initial begin
        #2.5;
        forever #5 ring_clk = !ring_clk;
    end

    // 0011 repeated, complemented from cycle turn + chain on, so that no two chains carry the same bits
    function automatic logic pattern(int cycle, int chain);
        return ((cycle % 4) >= 2) ^ (cycle >= turn + chain);
    endfunction

    // scan_out is sampled just before each new bit goes in, so a chain of n flops returns bit t at sample t + n
    task automatic shift(input logic ring);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (ring) begin
                @(negedge ring_clk);
            end else begin
                @(negedge clk);
            end
            $display("%s %0d %b", ring ? "ring_clk" : "clk", cycle, scan_out);
            for (int chain = 0; chain < 9; chain++) begin
                if (ring_mask[chain] == ring) begin
                    scan_in[chain] = pattern(cycle, chain);
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("turn=%d", turn)
                || !$value$plusargs("ring_mask=%d", ring_mask)) begin
            $display("scan_shift_tb: +cycles, +turn and +ring_mask are required");
            $finish;
        end
        fork
            shift(1'b0);
            shift(1'b1);
        join
        $display("done");
        $finish;
    end

endmodule
