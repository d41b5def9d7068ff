module vc_datapath #(
    parameter int RF_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         stall,
    input  logic         scan_en,
    input  logic [255:0] seq_instr,
    input  logic [31:0]  seq_imm,
    input  logic [31:0]  xch_in,
    output logic [31:0]  xch_out,
    output logic [1:0]   si_pop,
    output logic [1:0]   si_end,
    output logic [1:0]   so_end,
    output logic [7:0]   count,
    output logic [7:0]   end_count,
    output logic [1:0]   so_push,
    output logic [31:0]  so_data0,
    output logic [31:0]  so_data1,
    input  logic [31:0]  si_head0,
    input  logic [31:0]  si_head1
);

    // register files in field order
    localparam int FileA0A = 0;
    localparam int FileA0B = 1;
    localparam int FileM0A = 6;
    localparam int FileM0B = 7;
    localparam int FileSpa = 10;
    localparam int FileSpd = 11;
    localparam int FileXd = 12;

    logic [12:0][3:0]  rd_addr;
    logic [12:0][3:0]  src;
    logic [12:0][3:0]  wr_addr;
    logic [1:0][3:0]   so_src;
    logic [2:0][4:0]   alu_op;
    logic [2:0][1:0]   alu_lanes;
    logic [2:0]        alu_sat;
    logic [2:0]        alu_bimm;
    logic [1:0][1:0]   mul_mode;
    logic [1:0]        sp_op;
    logic              xch_send;
    logic [31:0]       imm;
    logic [12:0][31:0] read_data;
    logic [12:0]       write;
    logic [12:0][31:0] write_data;
    logic [8:0][31:0]  outputs;
    logic [2:0][31:0]  alu_result;
    logic [1:0][31:0]  mul_result;
    logic [31:0]       load_result;
    logic [31:0]       received;

    vc_ir u_ir (
        .clk(clk),
        .rst(rst),
        .stall(stall),
        .scan_en(scan_en),
        .seq_instr(seq_instr),
        .seq_imm(seq_imm),
        .rd_addr(rd_addr),
        .src(src),
        .wr_addr(wr_addr),
        .so_src(so_src),
        .alu_op(alu_op),
        .alu_lanes(alu_lanes),
        .alu_sat(alu_sat),
        .alu_bimm(alu_bimm),
        .mul_mode(mul_mode),
        .sp_op(sp_op),
        .xch_send(xch_send),
        .si_pop(si_pop),
        .si_end(si_end),
        .so_end(so_end),
        .count(count),
        .end_count(end_count),
        .imm(imm)
    );

    // writeback switch, sources in code order 1 to 9
    assign outputs = {si_head1, si_head0, received, load_result, mul_result, alu_result};

    for (genvar f = 0; f < 13; f++) begin : g_file
        vc_switch_port u_port (
            .source(src[f]),
            .outputs(outputs),
            .write(write[f]),
            .data(write_data[f])
        );

        vc_regfile #(
            .DEPTH(RF_DEPTH)
        ) u_file (
            .clk(clk),
            .stall(stall),
            .scan_en(scan_en),
            .write(write[f]),
            .write_addr(wr_addr[f]),
            .write_data(write_data[f]),
            .read_addr(rd_addr[f]),
            .read_data(read_data[f])
        );
    end

    vc_switch_port u_so0_port (
        .source(so_src[0]),
        .outputs(outputs),
        .write(so_push[0]),
        .data(so_data0)
    );

    vc_switch_port u_so1_port (
        .source(so_src[1]),
        .outputs(outputs),
        .write(so_push[1]),
        .data(so_data1)
    );

    // units
    for (genvar u = 0; u < 3; u++) begin : g_alu
        vc_alu u_alu (
            .clk(clk),
            .rst(rst),
            .stall(stall),
            .scan_en(scan_en),
            .op(alu_op[u]),
            .lanes(alu_lanes[u]),
            .sat(alu_sat[u]),
            .bimm(alu_bimm[u]),
            .imm(imm),
            .a_data(read_data[FileA0A + 2 * u]),
            .b_data(read_data[FileA0B + 2 * u]),
            .result(alu_result[u])
        );
    end

    for (genvar u = 0; u < 2; u++) begin : g_mul
        vc_mul u_mul (
            .clk(clk),
            .rst(rst),
            .stall(stall),
            .scan_en(scan_en),
            .mode(mul_mode[u]),
            .shift(imm[8 * u +: 5]),
            .a_data(read_data[FileM0A + 2 * u]),
            .b_data(read_data[FileM0B + 2 * u]),
            .result(mul_result[u])
        );
    end

    vc_scratchpad u_scratchpad (
        .clk(clk),
        .rst(rst),
        .stall(stall),
        .scan_en(scan_en),
        .op(sp_op),
        .address_data(read_data[FileSpa]),
        .store_data(read_data[FileSpd]),
        .result(load_result)
    );

    vc_exchange u_exchange (
        .clk(clk),
        .rst(rst),
        .stall(stall),
        .scan_en(scan_en),
        .send(xch_send),
        .send_data(read_data[FileXd]),
        .xch_in(xch_in),
        .xch_out(xch_out),
        .received(received)
    );

endmodule
