module vc_mul (
    input  logic        clk,
    input  logic        rst,
    input  logic        stall,
    input  logic        scan_en,
    input  logic [1:0]  mode,
    input  logic [4:0]  shift,
    input  logic [31:0] a_data,
    input  logic [31:0] b_data,
    output logic [31:0] result
);

    // carry-save adder on whole rows, where split stops the carry from bit 15
    // into bit 16 to keep the two 8x8 products of a lane apart
    function automatic logic [63:0] compress(logic [31:0] x, logic [31:0] y, logic [31:0] z, logic split);
        logic [30:0] majority;
        logic [31:0] carry;
        majority = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
        carry = {majority, 1'b0};
        carry[16] = majority[15] & !split;
        return {carry, x ^ y ^ z};
    endfunction

    // wallace reduction of 17 rows to 2, rows per level 17 12 8 6 4 3 2
    function automatic logic [63:0] reduce(logic [543:0] rows, logic split);
        int count;
        logic [543:0] next;
        count = 17;
        for (int level = 0; level < 6; level++) begin
            int groups;
            groups = count / 3;
            next = '0;
            for (int g = 0; g < 5; g++) begin
                if (g < groups) begin
                    next[64 * g +: 64] = compress(rows[96 * g +: 32], rows[96 * g + 32 +: 32], rows[96 * g + 64 +: 32], split);
                end
            end
            for (int r = 0; r < 17; r++) begin
                if (r >= 3 * groups && r < count) begin
                    next[32 * (r - groups) +: 32] = rows[32 * r +: 32];
                end
            end
            rows = next;
            count = count - groups;
        end
        return rows[63:0];
    endfunction

    // arithmetic right shift of a 34-bit lane, or of two 17-bit lanes
    function automatic logic [33:0] shift_lanes(logic [33:0] value, logic [4:0] amount, logic split);
        logic [33:0] shifted;
        for (int level = 0; level < 5; level++) begin
            for (int i = 0; i < 34; i++) begin
                logic low_lane;
                low_lane = split && i < 17;
                shifted[i] = low_lane ? value[16] : value[33];
                if (i + (1 << level) < (low_lane ? 17 : 34)) begin
                    shifted[i] = value[i + (1 << level)];
                end
            end
            if (amount[level]) begin
                value = shifted;
            end
        end
        return value;
    endfunction

    function automatic logic [15:0] clamp16(logic [32:0] value);
        logic fits;
        fits = (&value[32:15]) | !(|value[32:15]);
        return fits ? value[15:0] : {value[32], {15{!value[32]}}};
    endfunction

    function automatic logic [7:0] clamp8(logic [15:0] value);
        logic fits;
        fits = (&value[15:7]) | !(|value[15:7]);
        return fits ? value[7:0] : {value[15], {7{!value[15]}}};
    endfunction

    logic        start;
    logic        operand_clk;
    logic        control_clk;
    logic        m2_clk;
    logic        m3_clk;
    logic        output_clk;
    logic [31:0] a;
    logic [31:0] b;
    logic        bytes_ex;
    logic [4:0]  shift_ex;
    logic        ex_valid;
    logic        m2_valid;
    logic        m3_valid;

    assign start = (mode == 2'd1) | (mode == 2'd2);

    // operand registers
    vc_clock_gate u_operand_gate (
        .clk(clk),
        .enable(!stall & start),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        a <= a_data;
        b <= b_data;
        bytes_ex <= mode == 2'd2;
        shift_ex <= shift;
    end

    // stage valid bits
    vc_clock_gate u_control_gate (
        .clk(clk),
        .enable(rst | !stall),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        ex_valid <= !rst & start;
        m2_valid <= !rst & ex_valid;
        m3_valid <= !rst & m2_valid;
    end

    // ex stage, Baugh-Wooley partial products and a carry-save tree per 16-bit
    // lane, where 4x8 mode zeroes the cross-byte products and gives each byte
    // product its own inverted terms and constants
    logic [1:0][31:0] sum_ex;
    logic [1:0][31:0] carry_ex;

    for (genvar j = 0; j < 2; j++) begin : g_lane
        logic [16:0][31:0] partial;

        for (genvar k = 0; k < 16; k++) begin : g_row
            logic [15:0] terms;

            for (genvar i = 0; i < 16; i++) begin : g_term
                localparam bit SameByte = (i / 8) == (k / 8);
                localparam bit InvertWord = (i == 15) != (k == 15);
                localparam bit InvertByte = ((i % 8) == 7) != ((k % 8) == 7);
                logic product_bit;

                assign product_bit = a[16 * j + i] & b[16 * j + k];
                assign terms[i] = bytes_ex ? (SameByte & (product_bit ^ InvertByte)) : (product_bit ^ InvertWord);
            end

            assign partial[k] = {16'd0, terms} << k;
        end

        // constants 2^16 + 2^31 for the word product, 2^8 + 2^15 for each byte product
        assign partial[16] = {1'b1, 6'd0, bytes_ex, 7'd0, !bytes_ex, bytes_ex, 6'd0, bytes_ex, 8'd0};

        assign {carry_ex[j], sum_ex[j]} = reduce(partial, bytes_ex);
    end

    // m2 final add, with the carry into bit 16 killed in 4x8 mode
    logic [1:0][31:0] sum_m2;
    logic [1:0][31:0] carry_m2;
    logic             bytes_m2;
    logic [4:0]       shift_m2;
    logic [1:0][32:0] extended;

    vc_clock_gate u_m2_gate (
        .clk(clk),
        .enable(!stall & ex_valid),
        .test_enable(scan_en),
        .gated_clk(m2_clk)
    );

    always_ff @(posedge m2_clk) begin
        sum_m2 <= sum_ex;
        carry_m2 <= carry_ex;
        bytes_m2 <= bytes_ex;
        shift_m2 <= shift_ex;
    end

    for (genvar j = 0; j < 2; j++) begin : g_add
        // bit 16 is the spacer
        /* verilator lint_off UNUSEDSIGNAL */
        logic [32:0] wide;
        /* verilator lint_on UNUSEDSIGNAL */

        assign wide = {sum_m2[j][31:16], !bytes_m2, sum_m2[j][15:0]} + {carry_m2[j][31:16], 1'b0, carry_m2[j][15:0]};
        assign extended[j] = bytes_m2 ? {wide[32:17], 1'b0, wide[15:0]} : {wide[32], wide[32:17], wide[15:0]};
    end

    // m3 rounding, shift and saturation
    logic [1:0][32:0] extended_m3;
    logic             bytes_m3;
    logic [4:0]       amount;
    logic [31:0]      outcome;

    vc_clock_gate u_m3_gate (
        .clk(clk),
        .enable(!stall & m2_valid),
        .test_enable(scan_en),
        .gated_clk(m3_clk)
    );

    always_ff @(posedge m3_clk) begin
        extended_m3 <= extended;
        bytes_m3 <= bytes_m2;
        amount <= {shift_m2[4] & !bytes_m2, shift_m2[3:0]};
    end

    // a fraction bit below each lane lsb, shifted by s and incremented before
    // it is dropped, gives (p + 2^(s-1)) >> s
    for (genvar j = 0; j < 2; j++) begin : g_round
        logic [33:0] shifted;
        // bit 17 is the spacer and bit 0 the dropped fraction bit
        /* verilator lint_off UNUSEDSIGNAL */
        logic [34:0] incremented;
        /* verilator lint_on UNUSEDSIGNAL */

        assign shifted = shift_lanes({extended_m3[j], 1'b0}, amount, bytes_m3);

        // the spacer bit propagates the carry in 2x16 mode and gives the
        // upper byte lane its own increment in 4x8 mode
        assign incremented = {shifted[33:17], 1'b1, shifted[16:0]} + {17'd0, bytes_m3, 16'd0, 1'b1};

        assign outcome[16 * j +: 16] = bytes_m3 ? {clamp8(incremented[34:19]), clamp8(incremented[16:1])}
                                                : clamp16({incremented[34:18], incremented[16:1]});
    end

    // output register, held when the unit has no operation
    vc_clock_gate u_output_gate (
        .clk(clk),
        .enable(rst | (!stall & m3_valid)),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        result <= {32{!rst}} & outcome;
    end

endmodule
