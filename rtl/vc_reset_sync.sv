module vc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst
);

    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk) begin
        stage1_n <= rst_n_in;
        stage2_n <= stage1_n;
    end

    assign rst = !stage2_n;

endmodule
