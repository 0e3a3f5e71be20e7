// ============================================================================
// tte_buffer_checks.sv : last-beat flags change only at the write pointer
// ============================================================================

`timescale 1ns/1ps

// A payload write sets the last-beat flag at the write pointer and leaves
// the other 127 alone. A flag that another entry's write also changes is
// read wrongly only when the buffer holds 127 beats at that write, which
// the testbench reaches in few cycles (sign-off's surviving mutant 14), so
// every flag is compared with its expected value in every cycle. Nothing is
// checked before the first reset edge, during scan shift, or in the cycle
// after it, since the flags then hold any value.
module tte_buffer_checks (
    input wire         core_clk,
    input wire         rst_n,
    input wire         scan_en,
    input wire         write_enable,
    input wire         write_last,
    input wire [6:0]   write_pointer,
    input wire [127:0] last_flags
);

    bit         reset_seen = 1'b0;
    bit         expected_valid = 1'b0;
    bit [127:0] expected;

    always @(posedge core_clk) begin
        if (reset_seen && expected_valid && scan_en !== 1'b1) begin
            last_flags_written_at_pointer_only: assert (last_flags === expected)
                else $error("last-beat flags %h, expected %h", last_flags ^ expected, expected);
        end

        expected       = last_flags;
        expected_valid = (scan_en === 1'b0);
        if (write_enable === 1'b1)
            expected[write_pointer] = write_last;

        if (rst_n !== 1'b1)
            reset_seen = 1'b1;
    end

endmodule

// The flags and the write pointer lie inside the buffer unit, so the checks
// are bound to it
bind pipe_buffer tte_buffer_checks u_buffer_checks (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (payload_write_enable),
    .write_last    (payload_write_last),
    .write_pointer (write_pointer_q),
    .last_flags    (last_flag_q)
);
