module vc_alu (
    input  logic        clk,
    input  logic        rst,
    input  logic        stall,
    input  logic        scan_en,
    input  logic [4:0]  op,
    input  logic [1:0]  lanes,
    input  logic        sat,
    input  logic        bimm,
    input  logic [31:0] imm,
    input  logic [31:0] a_data,
    input  logic [31:0] b_data,
    output logic [31:0] result
);

    localparam logic [4:0] OpAdd = 5'd1;
    localparam logic [4:0] OpSub = 5'd2;
    localparam logic [4:0] OpAddu = 5'd3;
    localparam logic [4:0] OpSubu = 5'd4;
    localparam logic [4:0] OpEq = 5'd5;
    localparam logic [4:0] OpLt = 5'd6;
    localparam logic [4:0] OpLtu = 5'd7;
    localparam logic [4:0] OpMin = 5'd8;
    localparam logic [4:0] OpMax = 5'd9;
    localparam logic [4:0] OpMinu = 5'd10;
    localparam logic [4:0] OpMaxu = 5'd11;
    localparam logic [4:0] OpShl = 5'd12;
    localparam logic [4:0] OpShr = 5'd13;
    localparam logic [4:0] OpSra = 5'd14;
    localparam logic [4:0] OpAnd = 5'd15;
    localparam logic [4:0] OpOr = 5'd16;
    localparam logic [4:0] OpXor = 5'd17;
    localparam logic [4:0] OpPass = 5'd18;

    // copy the flag of each lane's top byte to every byte of the lane
    function automatic logic [3:0] spread(logic [3:0] flag, logic narrow8, logic narrow16);
        logic [3:0] lane_flag;
        if (narrow8) begin
            lane_flag = flag;
        end else if (narrow16) begin
            lane_flag = {flag[3], flag[3], flag[1], flag[1]};
        end else begin
            lane_flag = {4{flag[3]}};
        end
        return lane_flag;
    endfunction

    function automatic logic [3:0] lane_all(logic [3:0] flag, logic narrow8, logic narrow16);
        logic [3:0] lane_flag;
        if (narrow8) begin
            lane_flag = flag;
        end else if (narrow16) begin
            lane_flag = {{2{&flag[3:2]}}, {2{&flag[1:0]}}};
        end else begin
            lane_flag = {4{&flag}};
        end
        return lane_flag;
    endfunction

    function automatic logic [3:0] lane_any(logic [3:0] flag, logic narrow8, logic narrow16);
        logic [3:0] lane_flag;
        if (narrow8) begin
            lane_flag = flag;
        end else if (narrow16) begin
            lane_flag = {{2{|flag[3:2]}}, {2{|flag[1:0]}}};
        end else begin
            lane_flag = {4{|flag}};
        end
        return lane_flag;
    endfunction

    function automatic logic [31:0] bytes_to_bits(logic [3:0] flag);
        return {{8{flag[3]}}, {8{flag[2]}}, {8{flag[1]}}, {8{flag[0]}}};
    endfunction

    function automatic logic [31:0] pick(logic [31:0] mask, logic [31:0] chosen, logic [31:0] other);
        return (mask & chosen) | (~mask & other);
    endfunction

    // bits that would leave a lane take the fill instead
    function automatic logic [31:0] shift_right(logic [31:0] value, logic [31:0] fill, logic [159:0] step,
                                                logic narrow8, logic narrow16);
        logic [31:0] shifted;
        for (int j = 0; j < 5; j++) begin
            for (int i = 0; i < 32; i++) begin
                logic in_lane;
                in_lane = narrow8 ? ((i % 8) + (1 << j) < 8) : narrow16 ? ((i % 16) + (1 << j) < 16) : (i + (1 << j) < 32);
                shifted[i] = fill[i];
                if (in_lane && i + (1 << j) < 32) begin
                    shifted[i] = value[i + (1 << j)];
                end
            end
            value = pick(step[32 * j +: 32], shifted, value);
        end
        return value;
    endfunction

    function automatic logic [31:0] shift_left(logic [31:0] value, logic [159:0] step, logic narrow8, logic narrow16);
        logic [31:0] shifted;
        for (int j = 0; j < 5; j++) begin
            for (int i = 0; i < 32; i++) begin
                logic in_lane;
                in_lane = narrow8 ? ((i % 8) >= (1 << j)) : narrow16 ? ((i % 16) >= (1 << j)) : (i >= (1 << j));
                shifted[i] = 1'b0;
                if (in_lane && i >= (1 << j)) begin
                    shifted[i] = value[i - (1 << j)];
                end
            end
            value = pick(step[32 * j +: 32], shifted, value);
        end
        return value;
    endfunction

    logic        start;
    logic        operand_clk;
    logic        control_clk;
    logic        output_clk;
    logic [31:0] a;
    logic [31:0] b;
    logic [4:0]  op_ex;
    logic        lane8;
    logic        lane16;
    logic        sat_ex;
    logic        subtract;
    logic        ex_valid;

    assign start = (op != 5'd0) & (op <= OpPass);

    // operand registers
    vc_clock_gate u_operand_gate (
        .clk(clk),
        .enable(!stall & start),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        a <= a_data;
        b <= bimm ? imm : b_data;
        op_ex <= op;
        lane8 <= lanes == 2'd2;
        lane16 <= lanes == 2'd1;
        sat_ex <= sat;
        subtract <= (op == OpSub) | (op == OpSubu) | ((op >= OpLt) & (op <= OpMaxu));
    end

    vc_clock_gate u_control_gate (
        .clk(clk),
        .enable(rst | !stall),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        ex_valid <= !rst & start;
    end

    // lane shape
    logic [3:0] lane_top;
    logic [3:0] a_sign;
    logic [3:0] a_negative;

    assign lane_top = {1'b1, lane8, lane8 | lane16, lane8};

    for (genvar k = 0; k < 4; k++) begin : g_sign
        assign a_sign[k] = a[8 * k + 7];
    end

    assign a_negative = spread(a_sign, lane8, lane16);

    // lane adder: a spacer bit between bytes kills the carry at a lane
    // boundary, or for a subtract generates the +1 of the lane above
    logic [31:0] b_add;
    logic [2:0]  spacer_a;
    logic [2:0]  spacer_b;
    logic [35:0] wide_sum;
    logic [31:0] sum;
    logic [3:0]  carry_top;
    logic [3:0]  overflow_top;
    logic [3:0]  less_top;
    logic [3:0]  carry;
    logic [3:0]  overflow;
    logic [3:0]  less;
    logic [3:0]  less_unsigned;

    assign b_add = b ^ {32{subtract}};
    assign spacer_a = ~lane_top[2:0] | {3{subtract}};
    assign spacer_b = lane_top[2:0] & {3{subtract}};

    assign wide_sum = {1'b0, a[31:24], spacer_a[2], a[23:16], spacer_a[1], a[15:8], spacer_a[0], a[7:0]}
                    + {1'b0, b_add[31:24], spacer_b[2], b_add[23:16], spacer_b[1], b_add[15:8], spacer_b[0], b_add[7:0]}
                    + {35'd0, subtract};

    assign sum = {wide_sum[34:27], wide_sum[25:18], wide_sum[16:9], wide_sum[7:0]};
    assign carry_top = {wide_sum[35], wide_sum[26], wide_sum[17], wide_sum[8]};

    for (genvar k = 0; k < 4; k++) begin : g_overflow
        assign overflow_top[k] = (a[8 * k + 7] == b_add[8 * k + 7]) & (sum[8 * k + 7] != a[8 * k + 7]);
        assign less_top[k] = sum[8 * k + 7] ^ overflow_top[k];
    end

    assign carry = spread(carry_top, lane8, lane16);
    assign overflow = spread(overflow_top, lane8, lane16);
    assign less = spread(less_top, lane8, lane16);
    assign less_unsigned = ~carry;

    // equality
    logic [3:0] byte_equal;
    logic [3:0] equal;

    for (genvar k = 0; k < 4; k++) begin : g_equal
        assign byte_equal[k] = a[8 * k +: 8] == b[8 * k +: 8];
    end

    assign equal = lane_all(byte_equal, lane8, lane16);

    // signed limit of each lane in the direction of the sign of a
    logic [31:0] signed_limit;

    for (genvar k = 0; k < 4; k++) begin : g_limit
        assign signed_limit[8 * k + 7] = lane_top[k] ? a_negative[k] : !a_negative[k];
        assign signed_limit[8 * k +: 7] = {7{!a_negative[k]}};
    end

    // shift amount, the low bits of each b lane, and its bits as masks
    logic [3:0][4:0] amount;
    logic [159:0]    step;

    for (genvar k = 0; k < 4; k++) begin : g_amount
        assign amount[k] = lane8 ? {2'd0, b[8 * k +: 3]} : lane16 ? {1'd0, b[16 * (k / 2) +: 4]} : b[4:0];

        for (genvar j = 0; j < 5; j++) begin : g_step
            assign step[32 * j + 8 * k +: 8] = {8{amount[k][j]}};
        end
    end

    // lane shifters, one stage per amount bit
    logic [31:0] fill;
    logic [31:0] right;
    logic [31:0] left;

    assign fill = bytes_to_bits(a_negative) & {32{op_ex == OpSra}};
    assign right = shift_right(a, fill, step, lane8, lane16);
    assign left = shift_left(a, step, lane8, lane16);

    // saturating shift left overflows when a bit within the top s bits
    // below the lane msb differs from the bit above it
    logic [31:0] differ;
    logic [31:0] reach;
    logic [3:0]  byte_loss;
    logic [3:0]  shift_loss;

    assign differ = {1'b0, a[31:1] ^ a[30:0]};

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            int distance;
            distance = lane8 ? 7 - (i % 8) : lane16 ? 15 - (i % 16) : 31 - i;
            reach[i] = (distance != 0) & (distance <= int'(amount[i / 8]));
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_loss
        assign byte_loss[k] = |(differ[8 * k +: 8] & reach[8 * k +: 8]);
    end

    assign shift_loss = lane_any(byte_loss, lane8, lane16);

    // result
    logic [31:0] outcome;

    always_comb begin
        case (op_ex)
            OpAdd, OpSub: outcome = pick(bytes_to_bits(overflow & {4{sat_ex}}), signed_limit, sum);
            OpAddu: outcome = sum | bytes_to_bits(carry & {4{sat_ex}});
            OpSubu: outcome = sum & ~bytes_to_bits(~carry & {4{sat_ex}});
            OpEq: outcome = bytes_to_bits(equal);
            OpLt: outcome = bytes_to_bits(less);
            OpLtu: outcome = bytes_to_bits(less_unsigned);
            OpMin: outcome = pick(bytes_to_bits(less), a, b);
            OpMax: outcome = pick(bytes_to_bits(less), b, a);
            OpMinu: outcome = pick(bytes_to_bits(less_unsigned), a, b);
            OpMaxu: outcome = pick(bytes_to_bits(less_unsigned), b, a);
            OpShl: outcome = pick(bytes_to_bits(shift_loss & {4{sat_ex}}), signed_limit, left);
            OpShr, OpSra: outcome = right;
            OpAnd: outcome = a & b;
            OpOr: outcome = a | b;
            OpXor: outcome = a ^ b;
            // pass, and codes that never load the output register
            default: outcome = a;
        endcase
    end

    // output register, held when the unit has no operation
    vc_clock_gate u_output_gate (
        .clk(clk),
        .enable(rst | (!stall & ex_valid)),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        result <= {32{!rst}} & outcome;
    end

endmodule
