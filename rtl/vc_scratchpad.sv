module vc_scratchpad (
    input  logic        clk,
    input  logic        rst,
    input  logic        stall,
    input  logic        scan_en,
    input  logic [1:0]  op,
    // only bits 7..0 of the address file form the word address
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] address_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] store_data,
    output logic [31:0] result
);

    logic        load;
    logic        store;
    logic        address_clk;
    logic        data_clk;
    logic        control_clk;
    logic        hold_clk;
    logic        output_clk;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic        write;
    logic        ex_valid;
    logic        m2_load;
    logic        enable;
    logic        accessed;
    logic [31:0] rdata;
    logic [31:0] hold;

    assign load = op == 2'd1;
    assign store = op == 2'd2;

    // operand registers
    vc_clock_gate u_address_gate (
        .clk(clk),
        .enable(!stall & (load | store)),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
        address <= address_data[7:0];
        write <= store;
    end

    vc_clock_gate u_data_gate (
        .clk(clk),
        .enable(!stall & store),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        wdata <= store_data;
    end

    // stage valid bits
    vc_clock_gate u_control_gate (
        .clk(clk),
        .enable(rst | !stall),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        ex_valid <= !rst & (load | store);
        m2_load <= !rst & ex_valid & !write;
    end

    // sram access at the end of ex
    assign enable = !stall & ex_valid;

    vc_sram_256x32 u_sram (
        .clk(clk),
        .enable(enable),
        .write(write),
        .addr(address),
        .wdata(wdata),
        .rdata(rdata)
    );

    // the sram output is valid only in the cycle after an access, so the
    // hold register keeps it for a load whose m2 cycle is stalled
    always_ff @(posedge clk) begin
        accessed <= enable;
    end

    vc_clock_gate u_hold_gate (
        .clk(clk),
        .enable(accessed),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= rdata;
    end

    // output register, held for stores and idle cycles
    vc_clock_gate u_output_gate (
        .clk(clk),
        .enable(rst | (!stall & m2_load)),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        result <= {32{!rst}} & (accessed ? rdata : hold);
    end

endmodule
