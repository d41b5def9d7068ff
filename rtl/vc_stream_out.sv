module vc_stream_out (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        push,
    input  logic        finish,
    input  logic [31:0] data,
    input  logic [1:0]  count,
    input  logic [1:0]  end_count,
    input  logic        region_room,
    input  logic        drain_grant,
    output logic        drain_request,
    output logic [63:0] drain_data,
    output logic        crowded,
    output logic        push_error,
    output logic        empty
);

    logic [31:0] word [8];
    logic [3:0]  write_ptr;
    logic [2:0]  drain_ptr;
    logic [3:0]  level;
    logic [2:0]  needed;
    logic        accepting;
    logic [3:0]  pushed_ptr;
    logic        padding;
    logic [3:0]  write_next;

    // occupancy
    assign level = write_ptr - {drain_ptr, 1'b0};
    assign empty = (level == 4'd0);
    // entries that the next three words use: their pushes and the zero high
    // halves that their so_end pads
    assign needed = {1'b0, count} + {1'b0, end_count};
    assign crowded = (4'd8 - level) < {1'b0, needed};

    // push, then pad a waiting low half after so_end
    assign accepting = push & (level != 4'd8);
    assign pushed_ptr = write_ptr + {3'd0, accepting};
    assign padding = finish & pushed_ptr[0];
    assign write_next = pushed_ptr + {3'd0, padding};
    assign push_error = push & !stall & (level == 4'd8);

    for (genvar i = 0; i < 8; i++) begin : g_word
        logic        push_here;
        logic        pad_here;
        logic        word_enable;
        logic        word_clk;
        logic [31:0] stored;

        assign push_here = accepting & (write_ptr[2:0] == 3'(i));
        assign pad_here = padding & (pushed_ptr[2:0] == 3'(i));
        assign word_enable = !stall & (push_here | pad_here);

        vc_clock_gate u_word_gate (
            .clk(clk),
            .enable(word_enable),
            .test_enable(scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            stored <= push_here ? data : 32'd0;
        end

        assign word[i] = stored;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
            drain_ptr <= '0;
        end else begin
            if (!stall) begin
                write_ptr <= write_next;
            end
            if (drain_grant) begin
                drain_ptr <= drain_ptr + 3'd1;
            end
        end
    end

    // drain whole pairs, low half first in the SRF word
    assign drain_request = region_room & (level >= 4'd2);
    assign drain_data = {word[{drain_ptr[1:0], 1'b1}], word[{drain_ptr[1:0], 1'b0}]};

endmodule
