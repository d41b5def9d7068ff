module vc_regfile #(
    parameter int DEPTH = 12
) (
    input  logic        clk,
    input  logic        stall,
    input  logic        scan_en,
    input  logic        write,
    input  logic [3:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  read_addr,
    output logic [31:0] read_data
);

    logic [DEPTH-1:0]       entry_clk;
    logic [DEPTH-1:0][31:0] selected;

    // one clock gate per entry, no write enable mux
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        vc_clock_gate u_gate (
            .clk(clk),
            .enable(!stall & write & (write_addr == 4'(e))),
            .test_enable(scan_en),
            .gated_clk(entry_clk[e])
        );

        logic [31:0] entry;

        always_ff @(posedge entry_clk[e]) begin
            entry <= write_data;
        end

        assign selected[e] = {32{read_addr == 4'(e)}} & entry;
    end

    // addresses of DEPTH and above read zero
    always_comb begin
        read_data = '0;
        for (int e = 0; e < DEPTH; e++) begin
            read_data = read_data | selected[e];
        end
    end

endmodule
