module vc_cluster #(
    parameter int RF_DEPTH = 16
) (
    // north: sequencer
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] seq_instr,
    input  logic [31:0]  seq_imm,
    input  logic         seq_stall,
    output logic         seq_stall_req,
    // east: exchange network
    input  logic [31:0]  xch_in,
    output logic [31:0]  xch_out,
    // south: stream link
    input  logic [63:0]  link_in_data,
    input  logic         link_in_stream,
    input  logic         link_in_valid,
    output logic [1:0]   link_in_ready,
    output logic [63:0]  link_out_data,
    output logic         link_out_stream,
    output logic         link_out_valid,
    input  logic         link_out_ready,
    // west: control ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [1:0]   ring_in_op,
    input  logic [2:0]   ring_in_cluster,
    input  logic [3:0]   ring_in_addr,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [1:0]   ring_out_op,
    output logic [2:0]   ring_out_cluster,
    output logic [3:0]   ring_out_addr,
    output logic [31:0]  ring_out_data,
    // west: scan, chains stitched after placement
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

    logic        rst;
    logic        ring_rst;
    logic        stall;
    logic [1:0]  si_pop;
    logic [1:0]  si_end;
    logic [1:0]  so_end;
    logic [7:0]  count;
    logic [7:0]  end_count;
    logic [1:0]  so_push;
    logic [31:0] so_data0;
    logic [31:0] so_data1;
    logic [31:0] si_head0;
    logic [31:0] si_head1;
    logic        desc_we;
    logic [3:0]  desc_addr;
    logic [10:0] desc_data;
    logic [10:0] desc_rdata;
    logic [3:0]  stream_idle;
    logic [9:0]  error_set;
    logic        ring_req;
    logic        ring_we;
    logic [3:0]  ring_addr;
    logic [31:0] ring_wdata;
    logic        ring_ack;
    logic [31:0] ring_rdata;

    // resets
    vc_reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .rst(rst)
    );

    vc_reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_n_in(ring_rst_n),
        .rst(ring_rst)
    );

    assign stall = seq_stall;
    assign scan_out = '0;

    vc_datapath #(
        .RF_DEPTH(RF_DEPTH)
    ) u_datapath (
        .clk(clk),
        .rst(rst),
        .stall(stall),
        .scan_en(scan_en),
        .seq_instr(seq_instr),
        .seq_imm(seq_imm),
        .xch_in(xch_in),
        .xch_out(xch_out),
        .si_pop(si_pop),
        .si_end(si_end),
        .so_end(so_end),
        .count(count),
        .end_count(end_count),
        .so_push(so_push),
        .so_data0(so_data0),
        .so_data1(so_data1),
        .si_head0(si_head0),
        .si_head1(si_head1)
    );

    vc_stream u_stream (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .stall(stall),
        .si_pop(si_pop),
        .si_end(si_end),
        .so_end(so_end),
        .so_push(so_push),
        .count(count),
        .end_count(end_count),
        .so_data0(so_data0),
        .so_data1(so_data1),
        .si_head0(si_head0),
        .si_head1(si_head1),
        .stall_req(seq_stall_req),
        .desc_we(desc_we),
        .desc_addr(desc_addr),
        .desc_data(desc_data),
        .desc_rdata(desc_rdata),
        .stream_idle(stream_idle),
        .error_set(error_set),
        .link_in_data(link_in_data),
        .link_in_stream(link_in_stream),
        .link_in_valid(link_in_valid),
        .link_in_ready(link_in_ready),
        .link_out_data(link_out_data),
        .link_out_stream(link_out_stream),
        .link_out_valid(link_out_valid),
        .link_out_ready(link_out_ready)
    );

    vc_config u_config (
        .clk(clk),
        .rst(rst),
        .stall(stall),
        .ring_req(ring_req),
        .ring_we(ring_we),
        .ring_addr(ring_addr),
        .ring_wdata(ring_wdata),
        .ring_ack(ring_ack),
        .ring_rdata(ring_rdata),
        .desc_we(desc_we),
        .desc_addr(desc_addr),
        .desc_data(desc_data),
        .desc_rdata(desc_rdata),
        .stream_idle(stream_idle),
        .error_set(error_set)
    );

    vc_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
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
        .ring_req(ring_req),
        .ring_we(ring_we),
        .ring_addr(ring_addr),
        .ring_wdata(ring_wdata),
        .ring_ack(ring_ack),
        .ring_rdata(ring_rdata)
    );

endmodule
