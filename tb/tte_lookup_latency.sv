// ============================================================================
// tte_lookup_latency.sv : lookup latency without contention, every pipe
// ============================================================================

`timescale 1ns/1ps

// Cycles are counted from the cycle in which a request is in the pipe's
// request port register to the cycle in which its response is in the pipe's
// response port register. Responses carry no tag, so each is matched to the
// oldest open request of its pipe, and grants to the oldest ungranted one.
//
// A lookup is without contention when every earlier request of its pipe had
// been granted by the cycle in which it is in the request port register, and
// the arbiter grants it in the first cycle in which it is at the port's head.
// An insert or clear on its half, or another pipe granted ahead of it, delays
// that grant and makes the lookup contended.
module tte_lookup_latency #(
    parameter int LIMIT = 11
) (
    input wire       core_clk,
    input wire       rst_n,
    input wire [3:0] request_valid,
    input wire [3:0] head_valid,
    input wire [3:0] head_grant,
    input wire [3:0] response_valid
);

    typedef struct packed {
        int unsigned request_cycle;
        bit          nothing_ahead;
        bit          presented;
        int unsigned presented_cycle;
        int unsigned grant_cycle;
    } lookup_t;

    lookup_t     open_lookups [4][$];
    int unsigned granted      [4];

    int unsigned cycle         = 0;
    bit          reset_seen    = 1'b0;
    bit          rst_q         = 1'b0;
    bit          expect_lookup = 1'b1;

    // Figures of the whole run
    int unsigned lookups          = 0;
    int unsigned uncontended      = 0;
    int unsigned pipe_uncontended [4] = '{0, 0, 0, 0};
    int unsigned fastest          = 0;
    int unsigned slowest          = 0;
    int unsigned slowest_overall  = 0;

    initial begin
        if ($test$plusargs("no_lookups_expected"))
            expect_lookup = 1'b0;
    end

    // The table units take a local copy of the reset one cycle late
    wire active = reset_seen & (rst_n === 1'b1) & rst_q;

    always @(posedge core_clk) begin
        lookup_t     lookup;
        int unsigned latency;
        bit          without_contention;

        cycle <= cycle + 1;
        rst_q <= (rst_n === 1'b1);
        if (rst_n !== 1'b1)
            reset_seen <= 1'b1;

        for (int pipe = 0; pipe < 4; pipe++) begin
            if (!active) begin
                open_lookups[pipe].delete();
                granted[pipe] = 0;
                continue;
            end

            // Port head and grant
            if (head_valid[pipe]) begin
                lookup_at_head_matched: assert (granted[pipe] < open_lookups[pipe].size())
                    else $error("pipe %0d has a request at the arbiter that it never sent", pipe);
                if (granted[pipe] < open_lookups[pipe].size() && !open_lookups[pipe][granted[pipe]].presented) begin
                    open_lookups[pipe][granted[pipe]].presented       = 1'b1;
                    open_lookups[pipe][granted[pipe]].presented_cycle = cycle;
                end
            end

            if (head_grant[pipe] && granted[pipe] < open_lookups[pipe].size()) begin
                open_lookups[pipe][granted[pipe]].grant_cycle = cycle;
                granted[pipe]++;
            end

            // Response port register
            if (response_valid[pipe]) begin
                lookup_response_matched: assert (granted[pipe] != 0)
                    else $error("pipe %0d has a response with no granted request", pipe);
                if (granted[pipe] != 0) begin
                    lookup  = open_lookups[pipe].pop_front();
                    granted[pipe]--;
                    latency = cycle - lookup.request_cycle;
                    without_contention = lookup.nothing_ahead & lookup.presented
                                       & (lookup.grant_cycle == lookup.presented_cycle);

                    lookups++;
                    if (latency > slowest_overall)
                        slowest_overall = latency;

                    if (without_contention) begin
                        lookup_latency_without_contention: assert (latency <= LIMIT)
                            else $error("pipe %0d lookup without contention took %0d cycles, limit %0d (request in cycle %0d, grant in cycle %0d)",
                                        pipe, latency, LIMIT, lookup.request_cycle, lookup.grant_cycle);
                        if (uncontended == 0 || latency < fastest)
                            fastest = latency;
                        if (latency > slowest)
                            slowest = latency;
                        uncontended++;
                        pipe_uncontended[pipe]++;
                    end
                end
            end

            // Request port register
            if (request_valid[pipe]) begin
                lookup               = '0;
                lookup.request_cycle = cycle;
                lookup.nothing_ahead = (granted[pipe] == open_lookups[pipe].size());
                open_lookups[pipe].push_back(lookup);
            end
        end
    end

    final begin
        $display("lookup latency: %0d of %0d lookups without contention, %0d to %0d cycles (limit %0d), %0d cycles at most overall, by pipe %0d %0d %0d %0d",
                 uncontended, lookups, fastest, slowest, LIMIT, slowest_overall,
                 pipe_uncontended[0], pipe_uncontended[1], pipe_uncontended[2], pipe_uncontended[3]);
        if (expect_lookup) begin
            lookups_without_contention_seen: assert (uncontended != 0)
                else $error("no lookup without contention was measured in a run that expects lookups");
        end
    end

endmodule

// The port registers lie inside the pipes, so they are taken by
// hierarchical name.
bind tte_top tte_lookup_latency u_lookup_latency (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .request_valid  ({u_pipe3.u_lookup.request_valid_q,
                      u_pipe2.u_lookup.request_valid_q,
                      u_pipe1.u_lookup.request_valid_q,
                      u_pipe0.u_lookup.request_valid_q}),
    .head_valid     (head_valid),
    .head_grant     (head_grant),
    .response_valid ({u_pipe3.u_lookup.response_valid_q,
                      u_pipe2.u_lookup.response_valid_q,
                      u_pipe1.u_lookup.response_valid_q,
                      u_pipe0.u_lookup.response_valid_q})
);
