// ============================================================================
// bist_netlist_tb.v
// March BIST of all twelve macros through the TAP
// ============================================================================

`timescale 1ns/1ps

module bist_netlist_tb;

// ============================================================================
// Sizes, periods and codes
// ============================================================================

localparam LANES  = 4;
localparam MACROS = 3 * LANES;

// The core period is the grade's; +core_period_ns overrides the released one.
real core_half_ns = 0.469;
real core_period_ns;

initial if ($value$plusargs("core_period_ns=%f", core_period_ns)) core_half_ns = core_period_ns / 2.0;
localparam real AHB_HALF_NS  = 1.25;
localparam real TCK_HALF_NS  = 10.0;

localparam CORE_RESET_CYCLES = 48;
localparam CYCLE_LIMIT       = 50000;

localparam [3:0]  IR_IDCODE       = 4'b0001;
localparam [3:0]  IR_MBIST_CTRL   = 4'b0010;
localparam [3:0]  IR_MBIST_STATUS = 4'b0011;
localparam [3:0]  IR_CAPTURE      = 4'b0101;
localparam [31:0] IDCODE_VALUE    = 32'h1DC0_D001;
localparam [11:0] MASK_ALL        = 12'hFFF;

// ============================================================================
// Device under test
// ============================================================================

reg                 core_clk    = 1'b0;
reg                 core_rst_n  = 1'b1;
reg                 ahb_hclk    = 1'b0;
reg                 ahb_hresetn = 1'b1;
reg                 ahb_hsel    = 1'b0;
reg  [15:0]         ahb_haddr   = 16'd0;
reg  [1:0]          ahb_htrans  = 2'd0;
reg                 ahb_hwrite  = 1'b0;
reg  [31:0]         ahb_hwdata  = 32'd0;
reg                 jtag_tck    = 1'b0;
reg                 jtag_tms    = 1'b1;
reg                 jtag_tdi    = 1'b0;
reg                 jtag_trst_n = 1'b1;

wire                smp_ready;
wire                smp_req_valid;
wire [1:0]          smp_req_lane;
wire [2:0]          smp_req_segment;
wire                sym_valid;
wire [32*LANES-1:0] sym_data;
wire                ahb_hreadyout;
wire [31:0]         ahb_hrdata;
wire                ahb_hresp;
wire                jtag_tdo;
wire [15:0]         scan_out;

delphinium_cdr dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .smp_valid       (1'b0),
    .smp_ready       (smp_ready),
    .smp_lane        (2'd0),
    .smp_segment     (3'd0),
    .smp_data        (256'd0),
    .smp_req_valid   (smp_req_valid),
    .smp_req_ready   (1'b0),
    .smp_req_lane    (smp_req_lane),
    .smp_req_segment (smp_req_segment),
    .sym_valid       (sym_valid),
    .sym_ready       (1'b1),
    .sym_data        (sym_data),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .jtag_tck        (jtag_tck),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .jtag_trst_n     (jtag_trst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
);

// ============================================================================
// Clocks and cycle count
// ============================================================================

always #(core_half_ns) core_clk = ~core_clk;
always #(AHB_HALF_NS)  ahb_hclk = ~ahb_hclk;
always #(TCK_HALF_NS)  jtag_tck = ~jtag_tck;

integer core_cycles = 0;

always @(posedge core_clk) core_cycles <= core_cycles + 1;

// ============================================================================
// TAP master
// ============================================================================

integer errors = 0;

// Controller states of IEEE 1149.1, followed from TMS for the trace
localparam [3:0] TLR = 4'd0,  RTI = 4'd1,  SDS = 4'd2,  CDR = 4'd3,
                 SDR = 4'd4,  E1D = 4'd5,  PDR = 4'd6,  E2D = 4'd7,
                 UDR = 4'd8,  SIS = 4'd9,  CIR = 4'd10, SIR = 4'd11,
                 E1I = 4'd12, PIR = 4'd13, E2I = 4'd14, UIR = 4'd15;

function [3:0] tap_next;
    input [3:0] state;
    input       tms;
    begin
        case (state)
            TLR:     tap_next = tms ? TLR : RTI;
            RTI:     tap_next = tms ? SDS : RTI;
            SDS:     tap_next = tms ? SIS : CDR;
            CDR:     tap_next = tms ? E1D : SDR;
            SDR:     tap_next = tms ? E1D : SDR;
            E1D:     tap_next = tms ? UDR : PDR;
            PDR:     tap_next = tms ? E2D : PDR;
            E2D:     tap_next = tms ? UDR : SDR;
            UDR:     tap_next = tms ? SDS : RTI;
            SIS:     tap_next = tms ? TLR : CIR;
            CIR:     tap_next = tms ? E1I : SIR;
            SIR:     tap_next = tms ? E1I : SIR;
            E1I:     tap_next = tms ? UIR : PIR;
            PIR:     tap_next = tms ? E2I : PIR;
            E2I:     tap_next = tms ? UIR : SIR;
            default: tap_next = tms ? SDS : RTI;
        endcase
    end
endfunction

function [8*16-1:0] tap_name;
    input [3:0] state;
    begin
        case (state)
            TLR:     tap_name = "Test-Logic-Reset";
            RTI:     tap_name = "Run-Test/Idle";
            SDS:     tap_name = "Select-DR-Scan";
            CDR:     tap_name = "Capture-DR";
            SDR:     tap_name = "Shift-DR";
            E1D:     tap_name = "Exit1-DR";
            PDR:     tap_name = "Pause-DR";
            E2D:     tap_name = "Exit2-DR";
            UDR:     tap_name = "Update-DR";
            SIS:     tap_name = "Select-IR-Scan";
            CIR:     tap_name = "Capture-IR";
            SIR:     tap_name = "Shift-IR";
            E1I:     tap_name = "Exit1-IR";
            PIR:     tap_name = "Pause-IR";
            E2I:     tap_name = "Exit2-IR";
            default: tap_name = "Update-IR";
        endcase
    end
endfunction

// +tap_trace prints each TCK cycle that tap_step drives: the state during
// the cycle, TMS and TDI as driven and TDO as read at its rising edge.
reg [3:0] tap_state = TLR;
reg       tap_trace = 1'b0;
integer   tap_steps = 0;

// TMS and TDI change on the falling edge, and TDO is read at the rising
// edge that shifts the register.
task tap_step;
    input  tms;
    input  tdi;
    output tdo;
    begin
        @(negedge jtag_tck);
        jtag_tms = tms;
        jtag_tdi = tdi;
        @(posedge jtag_tck);
        tdo = jtag_tdo;
        tap_steps = tap_steps + 1;
        if (tap_trace) begin
            $display("TAP %0d %0s tms=%b tdi=%b tdo=%b", tap_steps, tap_name(tap_state), tms, tdi, tdo);
        end
        tap_state = tap_next(tap_state, tms);
    end
endtask

task tap_phase;
    input [8*48-1:0] label;
    begin
        if (tap_trace) $display("TAP phase %0s", label);
    end
endtask

task tap_idle;
    reg unused;
    begin
        tap_step(1'b0, 1'b0, unused);
    end
endtask

// Run-Test/Idle to Shift-IR, four bits, back to Run-Test/Idle
task tap_instruction;
    input [3:0] code;
    reg   [3:0] captured;
    reg         bit_out;
    integer     i;
    begin
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        for (i = 0; i < 4; i = i + 1) begin
            tap_step(i == 3, code[i], bit_out);
            captured[i] = bit_out;
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        if (captured !== IR_CAPTURE) begin
            $display("FAIL instruction capture %b, expected %b", captured, IR_CAPTURE);
            errors = errors + 1;
        end
    end
endtask

// Run-Test/Idle to Shift-DR, LENGTH bits, Update-DR, back to Run-Test/Idle.
// The update edge is the last but one step.
task tap_data;
    input  integer length;
    input  [31:0]  data_in;
    output [31:0]  data_out;
    reg            bit_out;
    integer        i;
    begin
        data_out = 32'd0;
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        for (i = 0; i < length; i = i + 1) begin
            tap_step(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
    end
endtask

// ============================================================================
// AHB master
// ============================================================================

localparam [15:0] COEF_BASE = 16'h1000;
localparam        COEF_WORD = 5;

// Inputs change on the falling edge; outputs are read there too.
task ahb_access;
    input         write;
    input  [15:0] address;
    input  [31:0] wdata;
    output [31:0] rdata;
    integer       cycles;
    begin
        cycles = 0;
        @(negedge ahb_hclk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        while (ahb_hreadyout !== 1'b1 && cycles < 1000) begin
            @(negedge ahb_hclk);
            cycles = cycles + 1;
        end
        @(negedge ahb_hclk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = wdata;
        while (ahb_hreadyout !== 1'b1 && cycles < 1000) begin
            @(negedge ahb_hclk);
            cycles = cycles + 1;
        end
        rdata = ahb_hrdata;
        if (ahb_hresp !== 1'b0 || cycles >= 1000) begin
            $display("FAIL AHB access to %h", address);
            errors = errors + 1;
        end
    end
endtask

function [63:0] mark;
    input integer lane;
    begin
        mark = 64'hA5C3_1E77_0F0F_3C96 ^ {8{lane[7:0]}};
    end
endfunction

// ============================================================================
// Test
// ============================================================================

reg [31:0] shifted;
reg [31:0] low;
reg [31:0] high;
integer    lane;
reg [15:0] status;
integer    start_cycle;
integer    elapsed;
integer    polls;
integer    limit;
integer    i;

initial begin
    if (!$value$plusargs("cycle_limit=%d", limit)) limit = CYCLE_LIMIT;
    if (limit > CYCLE_LIMIT) limit = CYCLE_LIMIT;
    tap_trace = $test$plusargs("tap_trace");

    // Resets, with a falling edge at 1 ps for the asynchronous clears
    #0.001;
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    jtag_trst_n = 1'b1;
    tap_phase("Test-Logic-Reset to Run-Test/Idle");
    for (i = 0; i < 5; i = i + 1) tap_step(1'b1, 1'b0, shifted[0]);
    tap_idle;

    // Coefficient marks, which the run must overwrite. They show from the
    // ports that the engines reached the macros.
    repeat (40) @(negedge core_clk);
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        ahb_access(1'b1, COEF_BASE + 16'h400 * lane + 8 * COEF_WORD,     mark(lane) & 32'hFFFF_FFFF, low);
        ahb_access(1'b1, COEF_BASE + 16'h400 * lane + 8 * COEF_WORD + 4, mark(lane) >> 32,           low);
    end

    // IDCODE, selected by the test reset
    tap_phase("IDCODE after Test-Logic-Reset");
    tap_data(32, 32'd0, shifted);
    $display("BIST IDCODE %h", shifted);
    if (shifted !== IDCODE_VALUE) begin
        $display("FAIL IDCODE %h, expected %h", shifted, IDCODE_VALUE);
        errors = errors + 1;
    end
    tap_phase("IR IDCODE, IDCODE");
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'd0, shifted);
    if (shifted !== IDCODE_VALUE) begin
        $display("FAIL IDCODE after IR load %h", shifted);
        errors = errors + 1;
    end

    // Status before the run
    tap_phase("IR MBIST_STATUS, status before the start");
    tap_instruction(IR_MBIST_STATUS);
    tap_data(16, 32'd0, shifted);
    $display("BIST status before start %h", shifted[15:0]);
    if (shifted[1:0] !== 2'b00) begin
        $display("FAIL status before start %h", shifted[15:0]);
        errors = errors + 1;
    end

    // Start: bit 0 start, bits 12:1 mask
    tap_phase("IR MBIST_CTRL, start with every macro");
    tap_instruction(IR_MBIST_CTRL);
    tap_data(13, {19'd0, MASK_ALL, 1'b1}, shifted);
    start_cycle = core_cycles;
    $display("BIST MBIST_CTRL written %h, captured %h", {MASK_ALL, 1'b1}, shifted[12:0]);

    // Poll until done and not busy
    tap_phase("IR MBIST_STATUS, polls");
    tap_instruction(IR_MBIST_STATUS);
    status = 16'd0;
    polls  = 0;
    while (!(status[0] === 1'b1 && status[1] === 1'b0) && core_cycles - start_cycle < limit) begin
        tap_data(16, 32'd0, shifted);
        status = shifted[15:0];
        polls  = polls + 1;
        $display("BIST poll %0d status %h at core_clk cycle %0d", polls, status, core_cycles - start_cycle);
    end
    elapsed = core_cycles - start_cycle;

    $display("BIST status %h after %0d polls", status, polls);
    $display("BIST core_clk cycles %0d (limit %0d)", elapsed, limit);
    if (!(status[0] === 1'b1 && status[1] === 1'b0)) begin
        $display("FAIL BIST not done within %0d core_clk cycles", limit);
        errors = errors + 1;
    end
    if (status[2] !== 1'b0) begin
        $display("FAIL BIST request rejected");
        errors = errors + 1;
    end
    if (status[3] !== 1'b0) begin
        $display("FAIL status bit 3 is not 0");
        errors = errors + 1;
    end
    for (i = 0; i < MACROS; i = i + 1) begin
        if (status[4+i] !== 1'b0) begin
            $display("FAIL macro %0d (lane %0d, %0s) failed", i, i / 3,
                     (i % 3 == 0) ? "even bank" : (i % 3 == 1) ? "odd bank" : "coefficient RAM");
            errors = errors + 1;
        end
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        ahb_access(1'b0, COEF_BASE + 16'h400 * lane + 8 * COEF_WORD,     32'd0, low);
        ahb_access(1'b0, COEF_BASE + 16'h400 * lane + 8 * COEF_WORD + 4, 32'd0, high);
        if ({high, low} === mark(lane)) begin
            $display("FAIL lane %0d coefficient word not overwritten: no macro access", lane);
            errors = errors + 1;
        end
    end
    if (elapsed >= limit) begin
        $display("FAIL %0d cycles is not under %0d", elapsed, limit);
        errors = errors + 1;
    end

    // Some simulators go on behind $finish, so the fatal call is kept apart.
    if (errors == 0) begin
        $display("PASS bist: %0d macros clean in %0d core_clk cycles", MACROS, elapsed);
        $finish;
    end
    else begin
        $fatal(1, "FAIL bist: %0d errors", errors);
    end
end

// Guard against a hung run: well past the cycle limit
initial begin
    #200000;
    $fatal(1, "FAIL bist: time-out");
end

endmodule
