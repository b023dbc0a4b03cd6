// ============================================================================
// capture_tb.v
// Scan load, capture and unload of the netlist
// ============================================================================

`timescale 1ns / 100fs

module capture_tb;

`include "capture_common.vh"

localparam MAX_LOADS   = 65;
localparam MAX_CYCLES  = 1024;
localparam MACRO_LINES = 12 * 129;

// ============================================================================
// Pattern files
// ============================================================================

reg [CHAINS-1:0]     scan_words  [0:MAX_LOADS*MAX_CYCLES-1];
reg [INPUT_BITS-1:0] input_words [0:MAX_LOADS-1];
reg [63:0]           macro_fill  [0:MACRO_LINES-1];
reg [8*512-1:0]      file_name;
integer              patterns;
integer              shift_cycles;
integer              plant;
integer              flip;
integer              unload_file;
integer              macro_file;
integer              state_file;
integer              after_file;
integer              strict;

`include "capture_netlist.vh"

initial begin
    if (!$value$plusargs("patterns=%d", patterns)) $fatal(1, "capture_tb: +patterns=N missing");
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) $fatal(1, "capture_tb: +shift_cycles=N missing");
    if (patterns + 1 > MAX_LOADS || shift_cycles > MAX_CYCLES) begin
        $fatal(1, "capture_tb: %0d patterns of %0d cycles exceed the bench", patterns, shift_cycles);
    end
    if (!$value$plusargs("scan_in=%s", file_name)) $fatal(1, "capture_tb: +scan_in=FILE missing");
    $readmemh(file_name, scan_words, 0, (patterns + 1) * shift_cycles - 1);
    if (!$value$plusargs("inputs=%s", file_name)) $fatal(1, "capture_tb: +inputs=FILE missing");
    $readmemh(file_name, input_words, 0, patterns);
    if (!$value$plusargs("macro_fill=%s", file_name)) $fatal(1, "capture_tb: +macro_fill=FILE missing");
    $readmemh(file_name, macro_fill);
    if (!$value$plusargs("unload=%s", file_name)) $fatal(1, "capture_tb: +unload=FILE missing");
    unload_file = $fopen(file_name, "w");
    if (!$value$plusargs("macros=%s", file_name)) $fatal(1, "capture_tb: +macros=FILE missing");
    macro_file = $fopen(file_name, "w");
    if (!$value$plusargs("macro_state=%s", file_name)) $fatal(1, "capture_tb: +macro_state=FILE missing");
    state_file = $fopen(file_name, "w");
    if (unload_file == 0 || macro_file == 0 || state_file == 0) begin
        $fatal(1, "capture_tb: cannot open the output files");
    end
    if (!$value$plusargs("plant_scan_en=%d", plant)) plant = -1;
    if (!$value$plusargs("flip_unload=%d", flip)) flip = -1;

    // Strict macros: no refill, and the contents are also written after
    // each capture and after the last unload.
    strict = $test$plusargs("strict_macros") ? 1 : 0;
    after_file = 0;
    if (strict) begin
        if (!$value$plusargs("macros_after=%s", file_name)) $fatal(1, "capture_tb: +macros_after=FILE missing");
        after_file = $fopen(file_name, "w");
        if (after_file == 0) $fatal(1, "capture_tb: cannot open the output files");
    end
end

// ============================================================================
// Load, capture and unload
// ============================================================================

// Strobe j of an unload is read 7 ns into the tester cycle after j shift
// edges, where scan_out has been valid for 2 ns.
task strobe;
    input integer pattern;
    input integer index;
    reg [CHAINS-1:0] word;
    begin
        wait_offset(7.0);
        word = scan_out;
        if (pattern == flip && index == 0) begin
            word[0] = ~word[0];
            $display("capture_tb: bit 0 of chain 0 of pattern %0d inverted in the unload record", pattern);
        end
        $fwrite(unload_file, "%0d %0d %h\n", pattern, index, word);
    end
endtask

integer load;
integer edge_index;
integer refilled;

initial begin
    #(1.0);
    fill_macros;
    next_cycle;

    for (load = 0; load <= patterns; load = load + 1) begin
        // scan_en rises, and the inputs take the pattern's values, in a
        // cycle without a clock edge. The first load starts with scan_en high.
        wait_offset(1.0);
        scan_en = 1'b1;
        apply_inputs(input_words[load]);
        scan_in = scan_words[load * shift_cycles];
        if (load > 0) strobe(load - 1, 0);
        next_cycle;

        // Shift: all three clocks rise together, the inputs change 1 ns later.
        for (edge_index = 0; edge_index < shift_cycles; edge_index = edge_index + 1) begin
            core_clk = 1'b1;
            ahb_hclk = 1'b1;
            jtag_tck = 1'b1;
            wait_offset(1.0);
            if (edge_index + 1 < shift_cycles) begin
                scan_in = scan_words[load * shift_cycles + edge_index + 1];
            end
            wait_offset(TESTER_NS / 2.0);
            core_clk = 1'b0;
            ahb_hclk = 1'b0;
            jtag_tck = 1'b0;
            if (load > 0) strobe(load - 1, edge_index + 1);
            next_cycle;
        end

        if (load < patterns) begin
            // scan_en falls in a cycle without a clock edge, after the
            // macro contents are written out for the reference.
            // The first load shifts through unknown flops, which can write
            // unknown words into the macros; those words are filled again,
            // but not with strict macros, where they fail the check.
            wait_offset(0.5);
            if (load == 0 && !strict) begin
                refill_unknown(refilled);
                $display("capture_tb: %0d macro words unknown after the first load, filled again", refilled);
            end
            dump_macros(macro_file);
            macro_touched = macro_undefined;
            if (load != plant) begin
                wait_offset(1.0);
                scan_en = 1'b0;
            end
            next_cycle;

            if (load == plant) begin
                $display("capture_tb: pattern %0d drops scan_en in its capture cycle", load);
                fork
                    capture_pulses(kind);
                    begin
                        #(1.0);
                        scan_en = 1'b0;
                    end
                join
            end else begin
                capture_pulses(kind);
            end

            // Macros whose read data was undefined at the capture or became
            // so during it
            $fwrite(state_file, "%0d %h\n", load, macro_touched);
            if (strict) dump_macros(after_file);
        end else if (strict) begin
            dump_macros(macro_file);
        end
    end

    $fclose(unload_file);
    $fclose(macro_file);
    $fclose(state_file);
    if (strict) begin
        $fclose(after_file);
        $display("capture_tb: %0d macro accesses with an unknown enable or address", unknown_accesses);
    end
    $display("capture_tb: %0d macro reads met a write of the same word", collisions);
    $display("capture_tb: %0d patterns captured and unloaded, %0d shift cycles a load, %0d tester rule errors",
             patterns, shift_cycles, rule_errors);
    if (rule_errors != 0) begin
        $fatal(1, "capture_tb: scan_en changed in a tester cycle with a clock edge");
    end
    $finish;
end

endmodule
