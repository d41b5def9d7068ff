module vc_stream (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        stall,
    input  logic [1:0]  si_pop,
    input  logic [1:0]  si_end,
    input  logic [1:0]  so_end,
    input  logic [1:0]  so_push,
    input  logic [7:0]  count,
    input  logic [7:0]  end_count,
    input  logic [31:0] so_data0,
    input  logic [31:0] so_data1,
    output logic [31:0] si_head0,
    output logic [31:0] si_head1,
    output logic        stall_req,
    input  logic        desc_we,
    input  logic [3:0]  desc_addr,
    input  logic [10:0] desc_data,
    output logic [10:0] desc_rdata,
    output logic [3:0]  stream_idle,
    output logic [9:0]  error_set,
    input  logic [63:0] link_in_data,
    input  logic        link_in_stream,
    input  logic        link_in_valid,
    output logic [1:0]  link_in_ready,
    output logic [63:0] link_out_data,
    output logic        link_out_stream,
    output logic        link_out_valid,
    input  logic        link_out_ready
);

    // streams 0 and 1 are SI0 and SI1, streams 2 and 3 are SO0 and SO1
    logic [3:0]        base_write;
    logic [3:0]        limit_write;
    logic [3:0]        idle;
    logic [3:0]        write_step;
    logic [3:0]        read_step;
    logic [3:0][10:0]  base;
    logic [3:0][10:0]  limit;
    logic [3:0][10:0]  write_addr;
    logic [3:0][10:0]  read_addr;
    logic [3:0]        region_empty;
    logic [3:0]        region_full;
    logic [3:0]        limit_dropped;
    logic [3:0]        count_zero;

    logic [1:0][31:0]  head;
    logic [1:0]        refill_request;
    logic [1:0]        refill_grant;
    logic [1:0][2:0]   refill_bank;
    logic [1:0]        starving;
    logic [1:0]        pop_error;
    logic [1:0]        in_empty;

    logic [1:0][31:0]  push_data;
    logic [1:0]        drain_request;
    logic [1:0]        drain_grant;
    logic [1:0][2:0]   drain_bank;
    logic [1:0][63:0]  drain_data;
    logic [1:0]        crowded;
    logic [1:0]        push_error;
    logic [1:0]        out_empty;

    logic [1:0]        arrive;
    logic [1:0][63:0]  fifo_head;
    logic [1:0]        fifo_waiting;
    logic [1:0]        link_drop;
    logic [1:0]        link_in_request;
    logic [1:0]        link_in_grant;
    logic [1:0][2:0]   link_in_bank;
    logic [63:0]       link_write_data;

    logic              link_out_credit;
    logic [1:0]        link_out_pending;
    logic [1:0]        link_out_request;
    logic [1:0]        link_out_grant;
    logic [1:0][2:0]   link_out_bank;
    logic [2:0]        link_out_grant_bank;

    logic [7:0][5:0]   bank_select;
    logic [5:0][7:0]   bank_row;
    logic [7:0][63:0]  bank_rdata;

    logic              stall_next;
    logic [9:0]        error_next;

    // descriptors, ring registers 1 to 8, each stream a quarter of the SRF after reset
    for (genvar s = 0; s < 4; s++) begin : g_region
        assign base_write[s] = desc_we & (desc_addr == 4'(2 * s + 1));
        assign limit_write[s] = desc_we & (desc_addr == 4'(2 * s + 2));
        assign count_zero[s] = (count[2 * s +: 2] == 2'd0);

        vc_stream_region #(
            .RESET_BASE(11'(512 * s)),
            .RESET_LIMIT(11'(512 * s + 511))
        ) u_region (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .base_write(base_write[s]),
            .limit_write(limit_write[s]),
            .desc_data(desc_data),
            .idle(idle[s]),
            .write_step(write_step[s]),
            .read_step(read_step[s]),
            .base(base[s]),
            .limit(limit[s]),
            .write_addr(write_addr[s]),
            .read_addr(read_addr[s]),
            .empty(region_empty[s]),
            .full(region_full[s]),
            .limit_dropped(limit_dropped[s])
        );
    end

    always_comb begin
        case (desc_addr)
            4'd1: desc_rdata = base[0];
            4'd2: desc_rdata = limit[0];
            4'd3: desc_rdata = base[1];
            4'd4: desc_rdata = limit[1];
            4'd5: desc_rdata = base[2];
            4'd6: desc_rdata = limit[2];
            4'd7: desc_rdata = base[3];
            4'd8: desc_rdata = limit[3];
            default: desc_rdata = '0;
        endcase
    end

    // input streams
    for (genvar s = 0; s < 2; s++) begin : g_in
        assign arrive[s] = link_in_valid & (link_in_stream == 1'(s));
        assign link_in_request[s] = fifo_waiting[s] & !region_full[s];
        assign link_in_bank[s] = write_addr[s][2:0];
        assign refill_bank[s] = read_addr[s][2:0];
        assign write_step[s] = link_in_grant[s];
        assign read_step[s] = refill_grant[s];
        assign idle[s] = in_empty[s] & !fifo_waiting[s] & region_empty[s] & count_zero[s];

        vc_link_in u_link_in (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .arrive(arrive[s]),
            .data(link_in_data),
            .take(link_in_grant[s]),
            .head(fifo_head[s]),
            .waiting(fifo_waiting[s]),
            .ready(link_in_ready[s]),
            .drop(link_drop[s])
        );

        vc_stream_in u_in (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .stall(stall),
            .pop(si_pop[s]),
            .finish(si_end[s]),
            .count(count[2 * s +: 2]),
            .end_count(end_count[2 * s +: 2]),
            .region_ready(!region_empty[s]),
            .refill_grant(refill_grant[s]),
            .refill_bank(refill_bank[s]),
            .bank_rdata(bank_rdata),
            .head(head[s]),
            .refill_request(refill_request[s]),
            .starving(starving[s]),
            .pop_error(pop_error[s]),
            .empty(in_empty[s])
        );
    end

    assign si_head0 = head[0];
    assign si_head1 = head[1];
    assign link_write_data = link_in_grant[1] ? fifo_head[1] : fifo_head[0];

    // output streams
    assign push_data[0] = so_data0;
    assign push_data[1] = so_data1;

    for (genvar s = 0; s < 2; s++) begin : g_out
        assign drain_bank[s] = write_addr[s + 2][2:0];
        assign link_out_bank[s] = read_addr[s + 2][2:0];
        assign link_out_request[s] = !region_empty[s + 2] & link_out_credit;
        assign write_step[s + 2] = drain_grant[s];
        assign read_step[s + 2] = link_out_grant[s];
        assign idle[s + 2] = out_empty[s] & region_empty[s + 2] & !link_out_pending[s] & count_zero[s + 2];

        vc_stream_out u_out (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .stall(stall),
            .push(so_push[s]),
            .finish(so_end[s]),
            .data(push_data[s]),
            .count(count[2 * s + 4 +: 2]),
            .end_count(end_count[2 * s + 4 +: 2]),
            .region_room(!region_full[s + 2]),
            .drain_grant(drain_grant[s]),
            .drain_request(drain_request[s]),
            .drain_data(drain_data[s]),
            .crowded(crowded[s]),
            .push_error(push_error[s]),
            .empty(out_empty[s])
        );
    end

    vc_link_out u_link_out (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .read_grant(link_out_grant),
        .read_bank(link_out_grant_bank),
        .bank_rdata(bank_rdata),
        .link_out_ready(link_out_ready),
        .link_out_data(link_out_data),
        .link_out_stream(link_out_stream),
        .link_out_valid(link_out_valid),
        .credit(link_out_credit),
        .pending(link_out_pending)
    );

    // SRF banks
    vc_srf_arbiter u_arbiter (
        .clk(clk),
        .rst(rst),
        .refill_request(refill_request),
        .refill_bank(refill_bank),
        .drain_request(drain_request),
        .drain_bank(drain_bank),
        .link_in_request(link_in_request),
        .link_in_bank(link_in_bank),
        .link_out_request(link_out_request),
        .link_out_bank(link_out_bank),
        .refill_grant(refill_grant),
        .drain_grant(drain_grant),
        .link_in_grant(link_in_grant),
        .link_out_grant(link_out_grant),
        .link_out_grant_bank(link_out_grant_bank),
        .bank_select(bank_select)
    );

    assign bank_row[0] = read_addr[0][10:3];
    assign bank_row[1] = read_addr[1][10:3];
    assign bank_row[2] = write_addr[2][10:3];
    assign bank_row[3] = write_addr[3][10:3];
    assign bank_row[4] = link_in_grant[1] ? write_addr[1][10:3] : write_addr[0][10:3];
    assign bank_row[5] = link_out_grant[1] ? read_addr[3][10:3] : read_addr[2][10:3];

    for (genvar b = 0; b < 8; b++) begin : g_bank
        vc_srf_bank u_bank (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .select(bank_select[b]),
            .row(bank_row),
            .link_data(link_write_data),
            .drain_data(drain_data),
            .rdata(bank_rdata[b])
        );
    end

    // stall request and error pulses
    assign stall_next = (|starving) | (|crowded);
    assign error_next = {link_drop, limit_dropped, push_error, pop_error};
    assign stream_idle = idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            stall_req <= 1'b1;
            error_set <= '0;
        end else begin
            stall_req <= stall_next;
            error_set <= error_next;
        end
    end

endmodule
