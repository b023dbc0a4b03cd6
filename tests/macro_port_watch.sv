// ============================================================================
// macro_port_watch.sv
// Access trace of one macro port
// ============================================================================

`timescale 1ns / 1ps

module macro_port_watch #(
    parameter string MACRO = "",
    parameter string PORT  = ""
) (
    input wire        clk,
    input wire        enable,
    input wire        write,
    input wire [6:0]  address,
    input wire [63:0] data,
    input wire [63:0] mask,
    input wire [63:0] read_data,
    input wire [63:0] memory [0:127]
);

    // The read port of a bank leaves the words to its write port.
    localparam bit WRITES_WORDS = PORT != "read";

    integer edges          = 0;
    integer accesses       = 0;
    integer writes         = 0;
    integer enable_low     = 0;
    integer enable_unknown = 0;
    integer clock_unknown  = 0;
    integer checked        = 0;
    integer check_failures = 0;
    integer word_failures  = 0;
    integer word;

    reg [63:0] shadow [0:127];
    reg        pending = 1'b0;
    reg        pending_write;
    reg [6:0]  pending_address;
    reg [63:0] pending_word;

    // ------------------------------------------------------------------------
    // Edges at the pin
    // ------------------------------------------------------------------------

    // This block wakes on the same edge as the model's own, before the
    // nonblocking updates of that edge, so it reads the pins as the model does.
    always @(posedge clk) begin
        edges = edges + 1;
        if (clk !== 1'b1) begin
            clock_unknown = clock_unknown + 1;
        end

        // An unknown enable is traced too, because the two RTLs must agree on it.
        if (enable === 1'b0) begin
            enable_low = enable_low + 1;
        end
        else begin
            $fdisplay(macro_trace.trace, "%0.3f %s %s %b %b %h %h %h %h",
                      $realtime, MACRO, PORT, enable, write, address, data, mask, memory[address]);
            if (enable === 1'b1) begin
                accesses        = accesses + 1;
                pending         = 1'b1;
                pending_address = address;
                pending_write   = write === 1'b1;
                if (pending_write) begin
                    writes          = writes + 1;
                    pending_word    = (memory[address] & ~mask) | (data & mask);
                    shadow[address] = pending_word;
                end
                else begin
                    pending_word = memory[address];
                end
            end
            else begin
                enable_unknown = enable_unknown + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Model cross-check
    // ------------------------------------------------------------------------

    // Half a cycle on, the model must hold the traced write in its word, or
    // the traced word in its read data.
    task automatic check_pending();
        reg [63:0] seen;
        if (pending) begin
            pending = 1'b0;
            checked = checked + 1;
            seen    = pending_write ? memory[pending_address] : read_data;
            if (seen !== pending_word) begin
                check_failures = check_failures + 1;
                $display("macro_trace: %s %s, address %h: model holds %h, trace gives %h",
                         MACRO, PORT, pending_address, seen, pending_word);
            end
        end
    endtask

    always @(negedge clk) begin
        check_pending();
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    // A model write that the trace missed leaves a word unlike the trace's own.
    final begin
        check_pending();
        if (WRITES_WORDS) begin
            for (word = 0; word < 128; word = word + 1) begin
                if (memory[word] !== shadow[word]) begin
                    word_failures = word_failures + 1;
                end
            end
        end
        $fdisplay(macro_trace.trace,
                  "summary %s %s edges %0d accesses %0d writes %0d enable_low %0d enable_unknown %0d clock_unknown %0d checked %0d check_failures %0d word_failures %0d",
                  MACRO, PORT, edges, accesses, writes, enable_low, enable_unknown, clock_unknown,
                  checked, check_failures, word_failures);
        $fflush(macro_trace.trace);
    end

endmodule
