// ============================================================================
// scan_shift_tb.v
// Shift a pattern through every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    parameter CHAINS       = 16;
    parameter PATTERN_BITS = 256;

    // ------------------------------------------------------------------------
    // Chains from the description
    // ------------------------------------------------------------------------

    // Each word holds the chain length in bits 30:0 and the inversion from
    // scan_in to scan_out in bit 31.
    reg [31:0] chain_word [0:CHAINS-1];
    reg [8*256-1:0] chain_file;
    integer chain;
    integer longest;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "scan_shift_tb: +chains=FILE missing");
        end
        $readmemh(chain_file, chain_word);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_word[chain][30:0] > longest) begin
                longest = chain_word[chain][30:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift clock
    // ------------------------------------------------------------------------

    reg shift_clock = 1'b0;
    always #5 shift_clock = ~shift_clock;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    wire [127:0]      sym_data;
    wire [31:0]       ahb_hrdata;
    wire [1:0]        smp_req_lane;
    wire [2:0]        smp_req_segment;
    wire              smp_ready;
    wire              smp_req_valid;
    wire              sym_valid;
    wire              ahb_hreadyout;
    wire              ahb_hresp;
    wire              jtag_tdo;

    delphinium_cdr dut (
        .core_clk        (shift_clock),
        .core_rst_n      (1'b1),
        .smp_valid       (1'b0),
        .smp_ready       (smp_ready),
        .smp_lane        (2'b0),
        .smp_segment     (3'b0),
        .smp_data        (256'b0),
        .smp_req_valid   (smp_req_valid),
        .smp_req_ready   (1'b0),
        .smp_req_lane    (smp_req_lane),
        .smp_req_segment (smp_req_segment),
        .sym_valid       (sym_valid),
        .sym_ready       (1'b0),
        .sym_data        (sym_data),
        .ahb_hclk        (shift_clock),
        .ahb_hresetn     (1'b1),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (16'b0),
        .ahb_htrans      (2'b0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'b0),
        .ahb_hwdata      (32'b0),
        .ahb_hready      (1'b1),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .jtag_tck        (shift_clock),
        .jtag_tms        (1'b1),
        .jtag_tdi        (1'b0),
        .jtag_tdo        (jtag_tdo),
        .jtag_trst_n     (1'b1),
        .scan_en         (1'b1),
        .scan_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

`ifdef MACROS_HOLD
    // ------------------------------------------------------------------------
    // Macro contents
    // ------------------------------------------------------------------------

    // Every word and read data register is filled before the first shift
    // edge and must hold through the load and unload. The generated include
    // holds the fill and check tasks for the netlist's macros.
    localparam MACRO_LINES = 12 * 129;

    reg [63:0]      macro_fill [0:MACRO_LINES-1];
    reg [8*256-1:0] fill_file;
    integer         macro_compared;
    integer         macro_changed;

`include "scan_shift_macros.vh"

    initial begin
        if (!$value$plusargs("macro_fill=%s", fill_file)) begin
            $fatal(1, "scan_shift_tb: +macro_fill=FILE missing");
        end
        $readmemh(fill_file, macro_fill);
        #0.5;
        fill_macros;
    end
`endif

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    function pattern_bit;
        input integer chain_index;
        input integer cycle;
        reg [31:0] hash;
        begin
            hash = cycle * 32'h9E3779B1 ^ chain_index * 32'h85EBCA77;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2C1B3C6D;
            hash = hash ^ (hash >> 12);
            pattern_bit = hash[9];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // Bit k enters at rising edge k and leaves the chain after the edge
    // k + length - 1, so it is read at the falling edge that follows. The
    // inputs change 1 ns after that edge, where a falling-edge flop at the
    // head of a chain has already taken the previous bit.
    integer cycle;
    integer length;
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer passed;
    integer failed;
    reg     expected;

    initial begin
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            scan_in[chain] = pattern_bit(chain, 0);
            compared[chain] = 0;
            mismatches[chain] = 0;
        end
        for (cycle = 0; cycle < longest + PATTERN_BITS; cycle = cycle + 1) begin
            @(negedge shift_clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_word[chain][30:0];
                if (cycle >= length - 1 && cycle - length + 1 < PATTERN_BITS) begin
                    expected = pattern_bit(chain, cycle - length + 1) ^ chain_word[chain][31];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 4) begin
                            $display("scan_shift_tb: chain %0d bit %0d read %b, expected %b",
                                     chain, cycle - length + 1, scan_out[chain], expected);
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern_bit(chain, cycle + 1);
            end
        end
        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && compared[chain] == PATTERN_BITS) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("scan_shift_tb: chain %0d length %0d failed, %0d of %0d bits wrong",
                         chain, chain_word[chain][30:0], mismatches[chain], compared[chain]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
`ifdef MACROS_HOLD
        check_macros;
        $display("macros held: %0d lines compared, %0d changed", macro_compared, macro_changed);
        if (macro_changed != 0) begin
            $fatal(1, "scan_shift_tb: %0d macro lines changed in shift", macro_changed);
        end
`endif
        if (failed != 0) begin
            $fatal(1, "scan_shift_tb: %0d chains failed", failed);
        end
        $finish;
    end

endmodule
