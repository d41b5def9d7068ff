module vc_exchange (
    input  logic        clk,
    input  logic        rst,
    input  logic        stall,
    input  logic        scan_en,
    input  logic        send,
    input  logic [31:0] send_data,
    input  logic [31:0] xch_in,
    output logic [31:0] xch_out,
    output logic [31:0] received
);

    logic        send_clk;
    logic        shadow_clk;
    logic        receive_clk;
    logic        stalled;
    logic        take_pin;
    logic        take_shadow;
    logic [31:0] shadow;

    // send register, read straight from the file in rd
    vc_clock_gate u_send_gate (
        .clk(clk),
        .enable(rst | (!stall & send)),
        .test_enable(scan_en),
        .gated_clk(send_clk)
    );

    always_ff @(posedge send_clk) begin
        xch_out <= {32{!rst}} & send_data;
    end

    // the network register may or may not hold during a stall, and the shadow
    // covers both cases by keeping the pin of the first stalled cycle for the
    // receive register to take in the first cycle after
    always_ff @(posedge clk) begin
        stalled <= stall & !rst;
    end

    vc_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(stall & !stalled),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        shadow <= xch_in;
    end

    // receive register, with the reset folded into the selects so that the
    // pin sees a single and-or level
    assign take_pin = !rst & !stalled;
    assign take_shadow = !rst & stalled;

    vc_clock_gate u_receive_gate (
        .clk(clk),
        .enable(rst | !stall),
        .test_enable(scan_en),
        .gated_clk(receive_clk)
    );

    always_ff @(posedge receive_clk) begin
        received <= ({32{take_pin}} & xch_in) | ({32{take_shadow}} & shadow);
    end

endmodule
