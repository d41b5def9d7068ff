`timescale 1ns / 1ps

module xcheck_tb;

    localparam int CoreResetCycles = 60;
    localparam int StallAfterReset = 6;
    localparam int QuietCycles = 40;
    localparam int RingResetCycles = 4;
    localparam int RingTimeout = 40;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n;
    logic         ring_rst_n;
    logic [255:0] seq_instr;
    logic [31:0]  seq_imm;
    logic         seq_stall;
    logic         seq_stall_req;
    logic [31:0]  xch_in;
    logic [31:0]  xch_out;
    logic [63:0]  link_in_data;
    logic         link_in_stream;
    logic         link_in_valid;
    logic [1:0]   link_in_ready;
    logic [63:0]  link_out_data;
    logic         link_out_stream;
    logic         link_out_valid;
    logic         link_out_ready;
    logic         ring_in_valid;
    logic [1:0]   ring_in_op;
    logic [2:0]   ring_in_cluster;
    logic [3:0]   ring_in_addr;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic [1:0]   ring_out_op;
    logic [2:0]   ring_out_cluster;
    logic [3:0]   ring_out_addr;
    logic [31:0]  ring_out_data;
    logic         scan_en;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    logic         core_running = 1'b0;
    logic         ring_running = 1'b0;
    logic         quiet = 1'b0;
    int           failures = 0;
    string        first_failure;
    int           core_samples = 0;
    int           ring_samples = 0;

    vc_cluster dut (
        .clk(clk),
        .rst_n(rst_n),
        .seq_instr(seq_instr),
        .seq_imm(seq_imm),
        .seq_stall(seq_stall),
        .seq_stall_req(seq_stall_req),
        .xch_in(xch_in),
        .xch_out(xch_out),
        .link_in_data(link_in_data),
        .link_in_stream(link_in_stream),
        .link_in_valid(link_in_valid),
        .link_in_ready(link_in_ready),
        .link_out_data(link_out_data),
        .link_out_stream(link_out_stream),
        .link_out_valid(link_out_valid),
        .link_out_ready(link_out_ready),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_op(ring_in_op),
        .ring_in_cluster(ring_in_cluster),
        .ring_in_addr(ring_in_addr),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_op(ring_out_op),
        .ring_out_cluster(ring_out_cluster),
        .ring_out_addr(ring_out_addr),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clk at 900 MHz, ring_clk at 100 MHz with an unrelated phase
    always #0.5555 clk = !clk;

    initial begin
        #3.3;
        forever #5 ring_clk = !ring_clk;
    end

    task automatic fail(input string reason);
        if (failures == 0) begin
            first_failure = $sformatf("%s at %0t ps", reason, $time);
        end
        failures++;
    endtask

    // the run must start from unknown state, or it proves nothing
    initial begin
        @(negedge clk);
        if (seq_stall_req !== 1'bx || ring_out_valid !== 1'bx) begin
            fail("the outputs were known before any reset acted");
        end
    end

    // control outputs, every cycle from the end of their own reset, which for the ring comes first
    // the reduction xor stands in for $isunknown, which Icarus 13 gets wrong on a concatenation
    always @(negedge clk) begin
        if (core_running) begin
            core_samples++;
            if ((^{seq_stall_req, link_in_ready, link_out_valid, link_out_stream}) === 1'bx) begin
                fail($sformatf("core control output unknown: seq_stall_req %b link_in_ready %b link_out_valid %b link_out_stream %b",
                               seq_stall_req, link_in_ready, link_out_valid, link_out_stream));
            end
            if (quiet && (xch_out !== 32'd0 || link_out_valid !== 1'b0 || seq_stall_req !== 1'b0
                          || link_in_ready !== 2'b11)) begin
                fail($sformatf("no-op words changed an output: xch_out %h link_out_valid %b seq_stall_req %b link_in_ready %b",
                               xch_out, link_out_valid, seq_stall_req, link_in_ready));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_running) begin
            ring_samples++;
            if ((^{ring_out_valid, ring_out_op}) === 1'bx) begin
                fail($sformatf("ring control output unknown: ring_out_valid %b ring_out_op %b",
                               ring_out_valid, ring_out_op));
            end
        end
    end

    task automatic ring_send(input logic [1:0] op, input logic [3:0] address);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_op = op;
        ring_in_cluster = 3'd0;
        ring_in_addr = address;
        ring_in_data = 32'd0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_op = 2'd0;
    endtask

    task automatic ring_read(input logic [3:0] address, input logic [31:0] expected);
        int waited;
        ring_send(2'd1, address);
        waited = 0;
        while (!(ring_out_valid === 1'b1 && ring_out_op === 2'd1) && waited < RingTimeout) begin
            @(negedge ring_clk);
            waited++;
        end
        if (waited == RingTimeout) begin
            fail($sformatf("ring read of register %0d never returned", address));
        end else if (ring_out_data !== expected) begin
            fail($sformatf("ring register %0d reads %h after the first words, expected %h",
                           address, ring_out_data, expected));
        end
    endtask

    // core side: unknown inputs and a held stall through the reset, then no-op words
    initial begin
        rst_n = 1'b0;
        seq_stall = 1'b1;
        repeat (CoreResetCycles) @(negedge clk);
        rst_n = 1'b1;
        core_running = 1'b1;

        // the synchronized reset ends two edges after the pin, and the inputs stay unknown until then
        repeat (2) @(negedge clk);
        seq_instr = '0;
        seq_imm = '0;
        xch_in = '0;
        link_in_data = '0;
        link_in_stream = 1'b0;
        link_in_valid = 1'b0;
        link_out_ready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;

        repeat (StallAfterReset) @(negedge clk);
        seq_stall = 1'b0;
        quiet = 1'b1;
    end

    // ring side
    initial begin
        ring_rst_n = 1'b0;
        repeat (RingResetCycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_running = 1'b1;

        repeat (2) @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_op = 2'd0;
        ring_in_cluster = 3'd0;
        ring_in_addr = 4'd0;
        ring_in_data = 32'd0;
    end

    // after the first words: enumerate, then read back the flags, idle bits and descriptors
    initial begin
        wait (quiet);
        repeat (QuietCycles) @(negedge clk);
        ring_send(2'd3, 4'd0);
        ring_read(4'd10, 32'h0);
        ring_read(4'd11, 32'hF);
        ring_read(4'd1, 32'h000);
        ring_read(4'd8, 32'h7FF);
        repeat (4) @(negedge ring_clk);

        if (failures == 0) begin
            $display("XCHECK PASS control outputs known over %0d core and %0d ring cycles, no-op words quiet",
                     core_samples, ring_samples);
        end else begin
            $display("XCHECK FAIL %s, %0d failures in all", first_failure, failures);
        end
        $finish;
    end

    initial begin
        #20000;
        $display("XCHECK FAIL stopped by the watchdog, %0d failures before", failures);
        $finish;
    end

endmodule
