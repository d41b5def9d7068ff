module vc_link_in (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        arrive,
    input  logic [63:0] data,
    input  logic        take,
    output logic [63:0] head,
    output logic        waiting,
    output logic        ready,
    output logic        drop
);

    logic [63:0] entry [4];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [2:0]  occupancy;
    logic        full;
    logic        accept;
    logic [2:0]  occupancy_next;
    logic        ready_next;

    assign occupancy = write_ptr - read_ptr;
    assign full = (occupancy == 3'd4);
    assign waiting = (occupancy != 3'd0);
    assign accept = arrive & !full;
    assign drop = arrive & full;
    assign head = entry[read_ptr[1:0]];

    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [63:0] stored;

        assign entry_enable = accept & (write_ptr[1:0] == 2'(k));

        vc_clock_gate u_entry_gate (
            .clk(clk),
            .enable(entry_enable),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= data;
        end

        assign entry[k] = stored;
    end

    // ready keeps room for the word that the present ready already permits
    assign occupancy_next = occupancy + {2'd0, accept} - {2'd0, take};
    assign ready_next = (occupancy_next + {2'd0, ready}) <= 3'd3;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
            read_ptr <= '0;
            ready <= 1'b0;
        end else begin
            if (accept) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (take) begin
                read_ptr <= read_ptr + 3'd1;
            end
            ready <= ready_next;
        end
    end

endmodule
