module vc_config (
    input  logic        clk,
    input  logic        rst,
    input  logic        stall,
    input  logic        ring_req,
    input  logic        ring_we,
    input  logic [3:0]  ring_addr,
    input  logic [31:0] ring_wdata,
    output logic        ring_ack,
    output logic [31:0] ring_rdata,
    output logic        desc_we,
    output logic [3:0]  desc_addr,
    output logic [10:0] desc_data,
    input  logic [10:0] desc_rdata,
    input  logic [3:0]  stream_idle,
    input  logic [9:0]  error_set
);

    localparam logic [3:0] ADDR_SO1_LIMIT = 4'd8;
    localparam logic [3:0] ADDR_STALL_COUNT = 4'd9;
    localparam logic [3:0] ADDR_ERROR_FLAGS = 4'd10;
    localparam logic [3:0] ADDR_STREAM_IDLE = 4'd11;

    logic        req_sync;
    logic        start;
    logic        finish;
    logic        command_loaded;
    logic        command_applied;
    logic        command_we;
    logic [31:0] command_data;
    logic        descriptor_write;
    logic        counter_write;
    logic [9:0]  flag_clear;
    logic        stall_seen;
    logic [31:0] stall_count;
    logic [9:0]  error_flags;
    logic [31:0] read_data;

    // request synchronizer
    // kept out of the core reset together with the acknowledge, because an
    // access acknowledged just before a core reset must be neither lost nor
    // served twice
    vc_sync #(
        .WIDTH(1)
    ) u_req_sync (
        .clk(clk),
        .rst(1'b0),
        .async_in(ring_req),
        .sync_out(req_sync)
    );

    assign start = req_sync && !ring_ack && !command_loaded && !command_applied && !rst;
    assign finish = command_applied && !rst;

    // access sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            command_loaded <= 1'b0;
            command_applied <= 1'b0;
        end else begin
            command_loaded <= start;
            command_applied <= command_loaded;
        end
    end

    // command capture
    always_ff @(posedge clk) begin
        if (rst) begin
            command_we <= 1'b0;
            desc_addr <= '0;
            command_data <= '0;
        end else if (start) begin
            command_we <= ring_we;
            desc_addr <= ring_addr;
            command_data <= ring_wdata;
        end
    end

    assign desc_data = command_data[10:0];

    // register writes
    assign descriptor_write = command_we && (desc_addr != 4'd0) && (desc_addr <= ADDR_SO1_LIMIT);
    assign counter_write = command_loaded && command_we && (desc_addr == ADDR_STALL_COUNT);
    assign flag_clear = (command_loaded && command_we && desc_addr == ADDR_ERROR_FLAGS) ? command_data[9:0] : '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            desc_we <= 1'b0;
        end else begin
            desc_we <= command_loaded && descriptor_write;
        end
    end

    // stall-cycle counter
    // stall is registered before the count to keep the late stall input off
    // the 32-bit enable; the count saturates at all ones (release 1.3), and a
    // ring write still takes priority
    always_ff @(posedge clk) begin
        if (rst) begin
            stall_seen <= 1'b0;
        end else begin
            stall_seen <= stall;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stall_count <= '0;
        end else if (counter_write) begin
            stall_count <= command_data;
        end else begin
            stall_count <= stall_count + {31'd0, stall_seen && !(&stall_count)};
        end
    end

    // error flags
    always_ff @(posedge clk) begin
        if (rst) begin
            error_flags <= '0;
        end else begin
            error_flags <= (error_flags & ~flag_clear) | error_set;
        end
    end

    // read mux
    always_comb begin
        read_data = '0;
        if (desc_addr != 4'd0 && desc_addr <= ADDR_SO1_LIMIT) begin
            read_data = {21'd0, desc_rdata};
        end else if (desc_addr == ADDR_STALL_COUNT) begin
            read_data = stall_count;
        end else if (desc_addr == ADDR_ERROR_FLAGS) begin
            read_data = {22'd0, error_flags};
        end else if (desc_addr == ADDR_STREAM_IDLE) begin
            read_data = {28'd0, stream_idle};
        end
    end

    // acknowledge and snapshot
    // the snapshot is not reset, because a read acknowledged just before a
    // core reset must still return a whole value
    always_ff @(posedge clk) begin
        ring_ack <= req_sync && (ring_ack || finish);
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            ring_rdata <= read_data;
        end
    end

endmodule
