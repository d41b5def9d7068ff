module vc_srf_arbiter (
    input  logic            clk,
    input  logic            rst,
    input  logic [1:0]      refill_request,
    input  logic [1:0][2:0] refill_bank,
    input  logic [1:0]      drain_request,
    input  logic [1:0][2:0] drain_bank,
    input  logic [1:0]      link_in_request,
    input  logic [1:0][2:0] link_in_bank,
    input  logic [1:0]      link_out_request,
    input  logic [1:0][2:0] link_out_bank,
    output logic [1:0]      refill_grant,
    output logic [1:0]      drain_grant,
    output logic [1:0]      link_in_grant,
    output logic [1:0]      link_out_grant,
    output logic [2:0]      link_out_grant_bank,
    output logic [7:0][5:0] bank_select
);

    logic [7:0]      wanted;
    logic [1:0]      clear;
    logic            link_in_turn;
    logic            link_in_pick;
    logic [2:0]      link_in_grant_bank;
    logic [7:0]      busy_link_in;
    logic [7:0]      busy_refill0;
    logic [7:0]      busy_refill1;
    logic [7:0]      busy_drain0;
    logic [7:0]      busy_drain1;
    logic            link_out_turn;
    logic            link_out_pick;
    logic [5:0]      grant;
    logic [5:0][2:0] grant_bank;

    // fixed order: link in, refill SI0, refill SI1, drain SO0, drain SO1, link out
    // the link-in write goes first because it has no spare cycle at full rate, and it
    // takes the other input stream when that one leaves every refill and drain bank free
    assign wanted = ({7'd0, refill_request[0]} << refill_bank[0])
                  | ({7'd0, refill_request[1]} << refill_bank[1])
                  | ({7'd0, drain_request[0]} << drain_bank[0])
                  | ({7'd0, drain_request[1]} << drain_bank[1]);
    assign clear[0] = link_in_request[0] & !wanted[link_in_bank[0]];
    assign clear[1] = link_in_request[1] & !wanted[link_in_bank[1]];

    always_comb begin
        if (clear[link_in_turn]) begin
            link_in_pick = link_in_turn;
        end else if (clear[!link_in_turn]) begin
            link_in_pick = !link_in_turn;
        end else if (link_in_request[link_in_turn]) begin
            link_in_pick = link_in_turn;
        end else begin
            link_in_pick = !link_in_turn;
        end
    end

    assign link_in_grant[0] = link_in_request[0] & (link_in_pick == 1'b0);
    assign link_in_grant[1] = link_in_request[1] & (link_in_pick == 1'b1);
    assign link_in_grant_bank = link_in_bank[link_in_pick];
    assign busy_link_in = {7'd0, |link_in_grant} << link_in_grant_bank;

    // refills, then drains
    assign refill_grant[0] = refill_request[0] & !busy_link_in[refill_bank[0]];
    assign busy_refill0 = busy_link_in | ({7'd0, refill_grant[0]} << refill_bank[0]);

    assign refill_grant[1] = refill_request[1] & !busy_refill0[refill_bank[1]];
    assign busy_refill1 = busy_refill0 | ({7'd0, refill_grant[1]} << refill_bank[1]);

    assign drain_grant[0] = drain_request[0] & !busy_refill1[drain_bank[0]];
    assign busy_drain0 = busy_refill1 | ({7'd0, drain_grant[0]} << drain_bank[0]);

    assign drain_grant[1] = drain_request[1] & !busy_drain0[drain_bank[1]];
    assign busy_drain1 = busy_drain0 | ({7'd0, drain_grant[1]} << drain_bank[1]);

    // link out last: a lost cycle only leaves a word longer in its SO region
    assign link_out_pick = (&link_out_request) ? link_out_turn : link_out_request[1];
    assign link_out_grant_bank = link_out_bank[link_out_pick];
    assign link_out_grant[0] = link_out_request[0] & (link_out_pick == 1'b0) & !busy_drain1[link_out_grant_bank];
    assign link_out_grant[1] = link_out_request[1] & (link_out_pick == 1'b1) & !busy_drain1[link_out_grant_bank];

    always_ff @(posedge clk) begin
        if (rst) begin
            link_in_turn <= 1'b0;
            link_out_turn <= 1'b0;
        end else begin
            if (|link_in_grant) begin
                link_in_turn <= !link_in_pick;
            end
            if (|link_out_grant) begin
                link_out_turn <= !link_out_pick;
            end
        end
    end

    // one-hot requester per bank
    assign grant = {|link_out_grant, |link_in_grant, drain_grant, refill_grant};
    assign grant_bank[0] = refill_bank[0];
    assign grant_bank[1] = refill_bank[1];
    assign grant_bank[2] = drain_bank[0];
    assign grant_bank[3] = drain_bank[1];
    assign grant_bank[4] = link_in_grant_bank;
    assign grant_bank[5] = link_out_grant_bank;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        for (genvar r = 0; r < 6; r++) begin : g_requester
            assign bank_select[b][r] = grant[r] & (grant_bank[r] == 3'(b));
        end
    end

endmodule
