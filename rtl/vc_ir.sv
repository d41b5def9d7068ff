module vc_ir (
    input  logic              clk,
    input  logic              rst,
    input  logic              stall,
    input  logic              scan_en,
    // reserved bits 191 and 255..221 are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0]      seq_instr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]       seq_imm,
    output logic [12:0][3:0]  rd_addr,
    output logic [12:0][3:0]  src,
    output logic [12:0][3:0]  wr_addr,
    output logic [1:0][3:0]   so_src,
    output logic [2:0][4:0]   alu_op,
    output logic [2:0][1:0]   alu_lanes,
    output logic [2:0]        alu_sat,
    output logic [2:0]        alu_bimm,
    output logic [1:0][1:0]   mul_mode,
    output logic [1:0]        sp_op,
    output logic              xch_send,
    output logic [1:0]        si_pop,
    output logic [1:0]        si_end,
    output logic [1:0]        so_end,
    output logic [7:0]        count,
    output logic [7:0]        end_count,
    output logic [31:0]       imm
);

    logic        ir_clk;
    logic [190:0] unit_bits;
    logic [28:0] stream_bits;

    // reset wins over the stall so the no-op word is loaded during reset
    vc_clock_gate u_gate (
        .clk(clk),
        .enable(rst | !stall),
        .test_enable(scan_en),
        .gated_clk(ir_clk)
    );

    always_ff @(posedge ir_clk) begin
        unit_bits <= {191{!rst}} & seq_instr[190:0];
        stream_bits <= {29{!rst}} & seq_instr[220:192];
        imm <= seq_imm;
    end

    // register file and switch fields
    assign rd_addr = unit_bits[51:0];

    for (genvar f = 0; f < 13; f++) begin : g_file
        assign src[f] = unit_bits[52 + 8 * f +: 4];
        assign wr_addr[f] = unit_bits[56 + 8 * f +: 4];
    end

    assign so_src = unit_bits[163:156];

    // alu fields
    for (genvar u = 0; u < 3; u++) begin : g_alu
        assign alu_op[u] = unit_bits[164 + 9 * u +: 5];
        assign alu_lanes[u] = unit_bits[169 + 9 * u +: 2];
        assign alu_sat[u] = unit_bits[171 + 9 * u];
        assign alu_bimm[u] = unit_bits[172 + 9 * u];
    end

    // bits 220..192 of the word
    assign mul_mode = stream_bits[3:0];
    assign sp_op = stream_bits[5:4];
    assign xch_send = stream_bits[6];
    assign si_pop = stream_bits[8:7];
    assign si_end = stream_bits[10:9];
    assign so_end = stream_bits[12:11];
    assign count = stream_bits[20:13];
    assign end_count = stream_bits[28:21];

endmodule
