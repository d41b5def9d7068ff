module vc_switch_port (
    input  logic [3:0]       source,
    input  logic [8:0][31:0] outputs,
    output logic             write,
    output logic [31:0]      data
);

    // source codes 1 to 9 select outputs[0] to outputs[8]
    always_comb begin
        data = '0;
        for (int code = 1; code <= 9; code++) begin
            data = data | ({32{source == 4'(code)}} & outputs[code - 1]);
        end
    end

    assign write = (source != 4'd0) & (source <= 4'd9);

endmodule
