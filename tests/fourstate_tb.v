// ============================================================================
// fourstate_tb.v
// Control outputs stay known after every reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

// ============================================================================
// Sizes, periods and addresses
// ============================================================================

localparam LANES = 4;

// The core period is the grade's; +core_period_ns overrides the released one.
real core_half_ns = 0.469;
real core_period_ns;

initial if ($value$plusargs("core_period_ns=%f", core_period_ns)) core_half_ns = core_period_ns / 2.0;
localparam real AHB_HALF_NS  = 1.25;
localparam real TCK_HALF_NS  = 10.0;

localparam [15:0] ADDR_ID     = 16'h0000;
localparam [15:0] ADDR_STATUS = 16'h0008;
localparam [15:0] LANE_BASE   = 16'h0100;
localparam [15:0] COEF_BASE   = 16'h1000;

localparam [31:0] ID_VALUE     = 32'h4443_4452;
localparam [31:0] IDCODE_VALUE = 32'h1DC0_D001;

localparam REG_CTRL    = 16'h00;
localparam REG_STEP    = 16'h28;
localparam REG_SPAN    = 16'h30;
localparam COEF_WORD   = 5;

// Reset lengths stay above the minimums of the specification: 24 core_clk
// and 9 ahb_hclk cycles for either functional reset.
localparam CORE_RESET_CYCLES = 48;
localparam AHB_RESET_CYCLES  = 24;
localparam STOPPED_POLLS     = 400;

// ============================================================================
// Device under test
// ============================================================================

reg                 core_clk    = 1'b0;
reg                 core_rst_n;
reg                 smp_valid   = 1'b0;
reg  [1:0]          smp_lane    = 2'd0;
reg  [2:0]          smp_segment = 3'd0;
reg  [255:0]        smp_data    = 256'd0;
reg                 smp_req_ready = 1'b0;
reg                 sym_ready   = 1'b1;
reg                 ahb_hclk    = 1'b0;
reg                 ahb_hresetn;
reg                 ahb_hsel    = 1'b0;
reg  [15:0]         ahb_haddr   = 16'd0;
reg  [1:0]          ahb_htrans  = 2'd0;
reg                 ahb_hwrite  = 1'b0;
reg  [2:0]          ahb_hsize   = 3'd2;
reg  [31:0]         ahb_hwdata  = 32'd0;
reg                 jtag_tck    = 1'b0;
reg                 jtag_tms    = 1'b1;
reg                 jtag_tdi    = 1'b0;
reg                 jtag_trst_n;
reg                 scan_en     = 1'b0;
reg                 scan_mode   = 1'b0;
reg  [15:0]         scan_in     = 16'd0;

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

// Single slave on the bus, so its ready is the bus ready.
wire ahb_hready = ahb_hreadyout;

delphinium_cdr dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_lane        (smp_lane),
    .smp_segment     (smp_segment),
    .smp_data        (smp_data),
    .smp_req_valid   (smp_req_valid),
    .smp_req_ready   (smp_req_ready),
    .smp_req_lane    (smp_req_lane),
    .smp_req_segment (smp_req_segment),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .jtag_tck        (jtag_tck),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .jtag_trst_n     (jtag_trst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
);

// ============================================================================
// Clocks
// ============================================================================

reg tck_stopped = 1'b0;

always #(core_half_ns) core_clk = ~core_clk;
always #(AHB_HALF_NS)  ahb_hclk = ~ahb_hclk;

always begin
    #(TCK_HALF_NS);
    if (!tck_stopped) jtag_tck = ~jtag_tck;
end

// ============================================================================
// Unknown-value watch
// ============================================================================

wire [LANES-1:0] sym_word_valid;

genvar l;
generate
    for (l = 0; l < LANES; l = l + 1) begin : valid_bit
        assign sym_word_valid[l] = sym_data[32*l+31];
    end
endgenerate

wire [5+LANES:0] control = {smp_ready, smp_req_valid, sym_valid, ahb_hreadyout,
                            ahb_hresp, jtag_tdo, sym_word_valid};

reg     watch  = 1'b0;
integer errors = 0;
reg [8*24-1:0] phase = "power-up";

task report_unknown;
    begin
        errors = errors + 1;
        if (errors <= 20)
            $display("FAIL %t [%0s]: smp_ready=%b smp_req_valid=%b sym_valid=%b hreadyout=%b hresp=%b tdo=%b sym valid bits=%b",
                     $realtime, phase, smp_ready, smp_req_valid, sym_valid, ahb_hreadyout,
                     ahb_hresp, jtag_tdo, sym_word_valid);
    end
endtask

// Sampled 100 ps after every core_clk edge, which comes more often than the
// other two clocks' edges, so that the check never races the edge itself.
always @(core_clk) begin
    #0.1;
    if (watch && ((^control) === 1'bx)) report_unknown;
end

task fail;
    input [8*64-1:0] text;
    begin
        errors = errors + 1;
        $display("FAIL %t [%0s]: %0s", $realtime, phase, text);
    end
endtask

// ============================================================================
// AHB master
// ============================================================================

// Inputs change on the falling edge and outputs are read there too, which
// gives the values that the slave and the master see at the next rising edge.
task ahb_access;
    input         write;
    input  [15:0] address;
    input  [31:0] wdata;
    output [31:0] rdata;
    output        error;
    integer       cycles;
    begin
        cycles = 0;
        @(negedge ahb_hclk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = 3'd2;
        while (ahb_hready !== 1'b1 && cycles < 1000) begin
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
        error = ahb_hresp;
        if (cycles >= 1000) begin
            fail("AHB transfer never completed");
            error = 1'bx;
        end
    end
endtask

task ahb_write;
    input [15:0] address;
    input [31:0] wdata;
    reg   [31:0] rdata;
    reg          error;
    begin
        ahb_access(1'b1, address, wdata, rdata, error);
        if (error !== 1'b0) fail("AHB write answered ERROR");
    end
endtask

task ahb_read;
    input  [15:0] address;
    output [31:0] rdata;
    reg           error;
    begin
        ahb_access(1'b0, address, 32'd0, rdata, error);
        if (error !== 1'b0) fail("AHB read answered ERROR");
    end
endtask

// After a reset the bridge answers ERROR until both halves are out of it.
task ahb_wait_ready;
    reg [31:0] rdata;
    reg        error;
    integer    tries;
    begin
        error = 1'b1;
        tries = 0;
        while (error !== 1'b0 && tries < 50) begin
            ahb_access(1'b0, ADDR_ID, 32'd0, rdata, error);
            tries = tries + 1;
        end
        if (error !== 1'b0)     fail("bridge never left reset");
        else if (rdata !== ID_VALUE) fail("ID register read wrong");
    end
endtask

// ============================================================================
// TAP master
// ============================================================================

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
    end
endtask

task tap_idcode;
    reg [31:0] shifted;
    reg        bit_out;
    integer    i;
    begin
        for (i = 0; i < 5; i = i + 1) tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        for (i = 0; i < 32; i = i + 1) begin
            tap_step(i == 31, 1'b0, bit_out);
            shifted[i] = bit_out;
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        if (shifted !== IDCODE_VALUE) fail("IDCODE read wrong");
    end
endtask

// ============================================================================
// Resets
// ============================================================================

task core_reset;
    begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
    end
endtask

task ahb_reset;
    begin
        @(negedge ahb_hclk);
        ahb_hresetn = 1'b0;
        repeat (AHB_RESET_CYCLES) @(negedge ahb_hclk);
        ahb_hresetn = 1'b1;
    end
endtask

task tap_reset;
    begin
        @(negedge jtag_tck);
        jtag_trst_n = 1'b0;
        repeat (2) @(negedge jtag_tck);
        jtag_trst_n = 1'b1;
    end
endtask

// Leaves lane 0 running and asking for samples that never come, so that
// the next reset meets a busy lane and a held request.
task start_lane;
    begin
        ahb_write(LANE_BASE + REG_STEP, 32'h0002_0000);
        ahb_write(LANE_BASE + REG_SPAN, 32'd64);
        ahb_write(LANE_BASE + REG_CTRL, 32'd1);
        repeat (40) @(negedge core_clk);
        if (smp_req_valid !== 1'b1) fail("lane 0 made no request");
    end
endtask

// ============================================================================
// Coefficient marks
// ============================================================================

function [63:0] mark;
    input integer lane;
    begin
        mark = 64'hA5C3_1E77_0F0F_3C96 ^ {8{lane[7:0]}};
    end
endfunction

task write_marks;
    integer lane;
    begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            ahb_write(COEF_BASE + 16'h400 * lane + 8 * COEF_WORD,     mark(lane) & 32'hFFFF_FFFF);
            ahb_write(COEF_BASE + 16'h400 * lane + 8 * COEF_WORD + 4, mark(lane) >> 32);
        end
    end
endtask

task check_marks;
    reg [31:0] low;
    reg [31:0] high;
    integer    lane;
    begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            ahb_read(COEF_BASE + 16'h400 * lane + 8 * COEF_WORD,     low);
            ahb_read(COEF_BASE + 16'h400 * lane + 8 * COEF_WORD + 4, high);
            if ({high, low} !== mark(lane)) fail("coefficient word changed");
        end
    end
endtask

// ============================================================================
// Runs
// ============================================================================

reg [31:0] status;
integer    poll;

initial begin
    $timeformat(-9, 3, " ns", 12);
    tck_stopped = $test$plusargs("tck_stopped");

    // Power-up: every reset asserted, longer than each minimum. The reset
    // pins start unknown and fall at 1 ps, which gives the asynchronous
    // clears of the TAP their edge.
    #0.001;
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    watch = 1'b1;
    @(negedge core_clk);
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    if (!tck_stopped) jtag_trst_n = 1'b1;
    ahb_wait_ready;

    if (!tck_stopped) begin
        phase = "after power-up";
        tap_idcode;
        start_lane;

        phase = "after core reset";
        core_reset;
        ahb_wait_ready;
        start_lane;

        phase = "after AHB reset";
        ahb_reset;
        ahb_wait_ready;

        phase = "after TAP reset";
        tap_reset;
        tap_idcode;

        phase = "after all resets";
        fork
            core_reset;
            ahb_reset;
            tap_reset;
        join
        ahb_wait_ready;
        tap_idcode;
        repeat (200) @(negedge core_clk);
    end else begin
        // TCK never runs and the TAP stays in reset: no BIST may start.
        phase = "TCK stopped";
        write_marks;
        check_marks;
        for (poll = 0; poll < STOPPED_POLLS; poll = poll + 1) begin
            ahb_read(ADDR_STATUS, status);
            if (status[16] !== 1'b0) fail("STATUS shows BIST active");
            if (jtag_tdo !== 1'b0)   fail("TDO not low in test reset");
            if (poll == STOPPED_POLLS / 2) begin
                phase = "TCK stopped, core reset";
                core_reset;
                ahb_wait_ready;
            end
        end
        check_marks;
    end

    watch = 1'b0;
    if (errors == 0)
        $display("PASS fourstate %0s: control outputs known after every reset",
                 tck_stopped ? "tck-stopped" : "resets");
    else
        $fatal(1, "FAIL fourstate: %0d errors", errors);
    $finish;
end

// Guard against a hung run
initial begin
    #2000000;
    $fatal(1, "FAIL fourstate: time-out");
    $finish;
end

endmodule
