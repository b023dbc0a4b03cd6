// ============================================================================
// capture_common.vh
// Ports, capture clocks and tester rule of the capture benches
// ============================================================================

localparam CHAINS      = 16;
localparam INPUT_BITS  = 512;
localparam KIND_SHIFT  = 0;
localparam KIND_CORE   = 1;
localparam KIND_AHB    = 2;
localparam KIND_TCK    = 3;

localparam real TESTER_NS   = 10.0;
real            core_ns     = 0.9375;

// The core period is the grade's; +core_period_ns overrides the released one.
initial if ($value$plusargs("core_period_ns=%f", core_ns)) ;
localparam real AHB_NS      = 2.5;
localparam real TCK_NS      = 20.0;

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

reg                core_clk        = 1'b0;
reg                ahb_hclk        = 1'b0;
reg                jtag_tck        = 1'b0;
reg                scan_en         = 1'b1;
reg                scan_mode       = 1'b1;
reg  [CHAINS-1:0]  scan_in         = {CHAINS{1'b0}};
reg                smp_valid       = 1'b0;
reg  [1:0]         smp_lane        = 2'd0;
reg  [2:0]         smp_segment     = 3'd0;
reg  [255:0]       smp_data        = 256'd0;
reg                smp_req_ready   = 1'b0;
reg                sym_ready       = 1'b0;
reg                ahb_hsel        = 1'b0;
reg  [15:0]        ahb_haddr       = 16'd0;
reg  [1:0]         ahb_htrans      = 2'd0;
reg                ahb_hwrite      = 1'b0;
reg  [2:0]         ahb_hsize       = 3'd0;
reg  [31:0]        ahb_hwdata      = 32'd0;
reg                ahb_hready      = 1'b1;
reg                jtag_tms        = 1'b1;
reg                jtag_tdi        = 1'b0;
reg  [3:0]         kind            = 4'd0;

wire [CHAINS-1:0]  scan_out;
wire               smp_ready;
wire               smp_req_valid;
wire [1:0]         smp_req_lane;
wire [2:0]         smp_req_segment;
wire               sym_valid;
wire [127:0]       sym_data;
wire               ahb_hreadyout;
wire [31:0]        ahb_hrdata;
wire               ahb_hresp;
wire               jtag_tdo;

// Resets stay inactive from the first shift to the last capture.
delphinium_cdr dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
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
    .ahb_hresetn     (1'b1),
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
    .jtag_trst_n     (1'b1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
);

// ----------------------------------------------------------------------------
// Inputs of a pattern
// ----------------------------------------------------------------------------

// The field order matches INPUT_FIELDS of scripts/capture_sim.
task apply_inputs;
    input [INPUT_BITS-1:0] word;
    begin
        {kind, jtag_tdi, jtag_tms, ahb_hready, ahb_hwdata, ahb_hsize, ahb_hwrite, ahb_htrans,
         ahb_haddr, ahb_hsel, sym_ready, smp_req_ready, smp_data, smp_segment, smp_lane,
         smp_valid} = word[325:0];
    end
endtask

// ----------------------------------------------------------------------------
// Time
// ----------------------------------------------------------------------------

function integer tester_cycle;
    input real at;
    begin
        tester_cycle = $rtoi(at / TESTER_NS + 1.0e-6);
    end
endfunction

// Wait for the given offset into the current tester cycle.
task wait_offset;
    input real offset;
    real target;
    begin
        target = tester_cycle($realtime) * TESTER_NS + offset;
        if (target > $realtime) begin
            #(target - $realtime);
        end
    end
endtask

// Wait for the start of the next tester cycle.
task next_cycle;
    begin
        #((tester_cycle($realtime) + 1) * TESTER_NS - $realtime);
    end
endtask

// ----------------------------------------------------------------------------
// Capture pulses
// ----------------------------------------------------------------------------

// Called at the start of a tester cycle. A capture at the shift clock pulses
// all three clocks together; an at-speed capture pulses one clock twice at
// its functional period while the others stay low. The task returns at the
// start of the first tester cycle without a clock edge.
task capture_pulses;
    input [3:0] capture_kind;
    real period;
    integer pulse;
    begin
        if (capture_kind == KIND_SHIFT) begin
            core_clk = 1'b1;
            ahb_hclk = 1'b1;
            jtag_tck = 1'b1;
            #(TESTER_NS / 2.0);
            core_clk = 1'b0;
            ahb_hclk = 1'b0;
            jtag_tck = 1'b0;
        end else begin
            period = capture_kind == KIND_CORE ? core_ns : capture_kind == KIND_AHB ? AHB_NS : TCK_NS;
            for (pulse = 0; pulse < 2; pulse = pulse + 1) begin
                if (pulse == 1) #(period / 2.0);
                if (capture_kind == KIND_CORE) core_clk = 1'b1;
                if (capture_kind == KIND_AHB) ahb_hclk = 1'b1;
                if (capture_kind == KIND_TCK) jtag_tck = 1'b1;
                #(period / 2.0);
                if (capture_kind == KIND_CORE) core_clk = 1'b0;
                if (capture_kind == KIND_AHB) ahb_hclk = 1'b0;
                if (capture_kind == KIND_TCK) jtag_tck = 1'b0;
            end
        end
        next_cycle;
    end
endtask

// ----------------------------------------------------------------------------
// Tester rule
// ----------------------------------------------------------------------------

// scan_en may change only in a tester cycle without a clock edge, because
// the TAP's falling-edge TDO flop takes data inside such a cycle. The
// multicycle path from scan_en in shift.sdc rests on this rule.
integer      rule_errors    = 0;
integer      enable_cycle   = -1;
integer      edge_cycle     = -1;
real         enable_time    = 0.0;
real         edge_time      = 0.0;
reg [8*8-1:0] edge_clock    = "none";

task rule_broken;
    begin
        rule_errors = rule_errors + 1;
        $display("capture_tb: TESTER RULE BROKEN: scan_en changed to %b at %0.3f ns and %0s has an edge at %0.3f ns, both in tester cycle %0d",
                 scan_en, enable_time, edge_clock, edge_time, enable_cycle);
    end
endtask

always @(scan_en) begin
    if ($realtime > 0.0) begin
        enable_time = $realtime;
        enable_cycle = tester_cycle($realtime);
        if (enable_cycle == edge_cycle) rule_broken;
    end
end

task clock_edge;
    input [8*8-1:0] name;
    begin
        if ($realtime > 0.0) begin
            edge_time = $realtime;
            edge_cycle = tester_cycle($realtime);
            edge_clock = name;
            if (edge_cycle == enable_cycle) rule_broken;
        end
    end
endtask

always @(core_clk) clock_edge("core_clk");
always @(ahb_hclk) clock_edge("ahb_hclk");
always @(jtag_tck) clock_edge("jtag_tck");
