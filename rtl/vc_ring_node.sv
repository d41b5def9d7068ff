module vc_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        ring_in_valid,
    input  logic [1:0]  ring_in_op,
    input  logic [2:0]  ring_in_cluster,
    input  logic [3:0]  ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [1:0]  ring_out_op,
    output logic [2:0]  ring_out_cluster,
    output logic [3:0]  ring_out_addr,
    output logic [31:0] ring_out_data,
    output logic        ring_req,
    output logic        ring_we,
    output logic [3:0]  ring_addr,
    output logic [31:0] ring_wdata,
    input  logic        ring_ack,
    input  logic [31:0] ring_rdata
);

    localparam logic [1:0] OP_READ = 2'd1;
    localparam logic [1:0] OP_WRITE = 2'd2;
    localparam logic [1:0] OP_ENUMERATE = 2'd3;

    logic [2:0]  cluster_index;
    logic        enumerated;
    logic        pending;
    logic        ack_sync;
    logic        cluster_match;
    logic        register_op;
    logic        addressed;
    logic        local_register;
    logic        core_access;
    logic        core_done;
    logic        local_read;
    logic [2:0]  next_cluster;
    logic [31:0] local_rdata;

    // acknowledge synchronizer
    // kept out of the ring reset, because a request raised right after a ring
    // reset must still wait for the acknowledge of the dropped transfer to fall
    vc_sync #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(ring_clk),
        .rst(1'b0),
        .async_in(ring_ack),
        .sync_out(ack_sync)
    );

    // packet decode
    assign cluster_match = enumerated && (ring_in_cluster == cluster_index);
    assign register_op = (ring_in_op == OP_READ) || (ring_in_op == OP_WRITE);
    assign addressed = ring_in_valid && cluster_match && register_op;
    assign local_register = (ring_in_addr == 4'd0);
    assign core_access = !pending && addressed && !local_register;
    assign core_done = pending && ring_req && ack_sync;
    assign local_read = addressed && local_register && (ring_in_op == OP_READ);
    assign local_rdata = {23'd0, enumerated, 5'd0, cluster_index};
    assign next_cluster = (ring_in_op == OP_ENUMERATE) ? ring_in_cluster + 3'd1 : ring_in_cluster;

    // cluster index
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            cluster_index <= '0;
            enumerated <= 1'b0;
        end else if (!pending && ring_in_valid && ring_in_op == OP_ENUMERATE) begin
            cluster_index <= ring_in_cluster;
            enumerated <= 1'b1;
        end
    end

    // packet stage
    // a packet that arrives while another is held is dropped, as the ring
    // carries one packet at a time
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
        end else if (pending) begin
            ring_out_valid <= core_done;
        end else begin
            ring_out_valid <= ring_in_valid && !core_access;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_op <= '0;
            ring_out_cluster <= '0;
            ring_out_addr <= '0;
        end else if (!pending && ring_in_valid) begin
            ring_out_op <= ring_in_op;
            ring_out_cluster <= next_cluster;
            ring_out_addr <= ring_in_addr;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_data <= '0;
        end else if (core_done && ring_out_op == OP_READ) begin
            ring_out_data <= ring_rdata;
        end else if (!pending && ring_in_valid) begin
            ring_out_data <= local_read ? local_rdata : ring_in_data;
        end
    end

    // request handshake
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            pending <= 1'b0;
            ring_req <= 1'b0;
        end else if (core_access) begin
            pending <= 1'b1;
        end else if (core_done) begin
            pending <= 1'b0;
            ring_req <= 1'b0;
        end else if (pending && !ack_sync) begin
            ring_req <= 1'b1;
        end
    end

    // held request data
    // not reset, to keep the data of a request that the core has already seen
    // intact through a ring reset
    always_ff @(posedge ring_clk) begin
        if (core_access) begin
            ring_we <= (ring_in_op == OP_WRITE);
            ring_addr <= ring_in_addr;
            ring_wdata <= ring_in_data;
        end
    end

endmodule
