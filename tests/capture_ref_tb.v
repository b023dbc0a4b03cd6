// ============================================================================
// capture_ref_tb.v
// Next state of the RTL from a deposited scan load
// ============================================================================

`timescale 1ns / 100fs

module capture_ref_tb;

`include "capture_common.vh"

`include "capture_sizes.vh"

localparam MAX_PATTERNS = 64;
localparam MACRO_LINES  = 12 * 129;

// ============================================================================
// Pattern files
// ============================================================================

reg [INPUT_BITS-1:0] input_words [0:MAX_PATTERNS];
reg                  loaded_bits [0:MAX_PATTERNS*FLOPS-1];
reg [63:0]           macro_words [0:MAX_PATTERNS*MACRO_LINES-1];
reg                  captured    [0:FLOPS-1];
reg [8*512-1:0]      file_name;
integer              patterns;
integer              captured_file;
integer              after_file;
integer              strict;

`include "capture_reference.vh"

initial begin
    if (!$value$plusargs("patterns=%d", patterns)) $fatal(1, "capture_ref_tb: +patterns=N missing");
    if (patterns > MAX_PATTERNS) $fatal(1, "capture_ref_tb: %0d patterns exceed the bench", patterns);
    if (!$value$plusargs("inputs=%s", file_name)) $fatal(1, "capture_ref_tb: +inputs=FILE missing");
    $readmemh(file_name, input_words, 0, patterns);
    if (!$value$plusargs("loaded=%s", file_name)) $fatal(1, "capture_ref_tb: +loaded=FILE missing");
    $readmemb(file_name, loaded_bits, 0, patterns * FLOPS - 1);

    // Strict macros: one fill before the first pattern, and the contents
    // written after each capture. Otherwise the netlist's contents are
    // copied in at each capture.
    strict = $test$plusargs("strict_macros") ? 1 : 0;
    after_file = 0;
    if (strict) begin
        if (!$value$plusargs("macro_fill=%s", file_name)) $fatal(1, "capture_ref_tb: +macro_fill=FILE missing");
        $readmemh(file_name, macro_words, 0, MACRO_LINES - 1);
        if (!$value$plusargs("macros_after=%s", file_name)) $fatal(1, "capture_ref_tb: +macros_after=FILE missing");
        after_file = $fopen(file_name, "w");
        if (after_file == 0) $fatal(1, "capture_ref_tb: cannot open the output file");
    end else begin
        if (!$value$plusargs("macros=%s", file_name)) $fatal(1, "capture_ref_tb: +macros=FILE missing");
        $readmemh(file_name, macro_words, 0, patterns * MACRO_LINES - 1);
    end

    if (!$value$plusargs("captured=%s", file_name)) $fatal(1, "capture_ref_tb: +captured=FILE missing");
    captured_file = $fopen(file_name, "w");
    if (captured_file == 0) $fatal(1, "capture_ref_tb: cannot open the output file");
end

// ============================================================================
// Deposit, capture and read
// ============================================================================

// Each pattern follows the netlist bench from the cycle after the last shift
// edge: the scan load and the macro contents are deposited while the clocks
// are low and scan_en is high, then scan_en falls and the same capture
// pulses follow.
integer pattern;
integer flop;
integer unknown;

initial begin
    #(1.0);
    if (strict) copy_macros(0);
    next_cycle;

    for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
        wait_offset(1.0);
        scan_en = 1'b1;
        next_cycle;

        wait_offset(0.5);
        apply_inputs(input_words[pattern]);
        deposit_state(pattern * FLOPS);
        if (!strict) copy_macros(pattern * MACRO_LINES);
        wait_offset(1.0);
        scan_en = 1'b0;
        next_cycle;

        capture_pulses(kind);

        wait_offset(7.0);
        read_state;
        unknown = 0;
        for (flop = 0; flop < FLOPS; flop = flop + 1) begin
            $fwrite(captured_file, "%b", captured[flop]);
            if (captured[flop] !== 1'b0 && captured[flop] !== 1'b1) unknown = unknown + 1;
        end
        $fwrite(captured_file, "\n");
        $display("capture_ref_tb: pattern %0d kind %0d, %0d registers unknown", pattern, kind, unknown);
        if (strict) dump_macros(after_file);
        next_cycle;
    end

    $fclose(captured_file);
    if (strict) $fclose(after_file);
    $display("capture_ref_tb: %0d patterns, %0d tester rule errors", patterns, rule_errors);
    if (rule_errors != 0) $fatal(1, "capture_ref_tb: scan_en changed in a tester cycle with a clock edge");
    $finish;
end

endmodule
