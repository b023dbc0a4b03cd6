// ============================================================================
// macro_trace.sv
// Access trace of the twelve macros under the testbench
// ============================================================================

`timescale 1ns / 1ps

// Second top beside delphinium_cdr_tb; +macro_trace=FILE names the trace.
module macro_trace;

    integer trace;
    string  trace_file;

    initial begin
        if (!$value$plusargs("macro_trace=%s", trace_file)) begin
            $fatal(1, "macro_trace: +macro_trace=FILE missing");
        end
        trace = $fopen(trace_file, "w");
        if (trace == 0) begin
            $fatal(1, "macro_trace: cannot write %s", trace_file);
        end
    end

`define MACRO_LANE delphinium_cdr_tb.dut.u_lane[lane].u_lane
`define EVEN_BANK  `MACRO_LANE.u_buffer.u_even.u_macro
`define ODD_BANK   `MACRO_LANE.u_buffer.u_odd.u_macro
`define COEF_RAM   `MACRO_LANE.u_coef.u_ram.u_macro

    genvar lane;

    for (lane = 0; lane < 4; lane = lane + 1) begin : u_lane

        // even bank
        macro_port_watch #(
            .MACRO ($sformatf("u_lane[%0d].u_lane.u_buffer.u_even.u_macro", lane)),
            .PORT  ("read")
        ) u_even_read (
            .clk       (`EVEN_BANK.rclk),
            .enable    (`EVEN_BANK.ren_in),
            .write     (1'b0),
            .address   (`EVEN_BANK.raddr_in),
            .data      (64'd0),
            .mask      (64'd0),
            .read_data (`EVEN_BANK.rdata_out),
            .memory    (`EVEN_BANK.memory)
        );

        macro_port_watch #(
            .MACRO ($sformatf("u_lane[%0d].u_lane.u_buffer.u_even.u_macro", lane)),
            .PORT  ("write")
        ) u_even_write (
            .clk       (`EVEN_BANK.wclk),
            .enable    (`EVEN_BANK.wen_in),
            .write     (1'b1),
            .address   (`EVEN_BANK.waddr_in),
            .data      (`EVEN_BANK.wdata_in),
            .mask      (`EVEN_BANK.wmask_in),
            .read_data (64'd0),
            .memory    (`EVEN_BANK.memory)
        );

        // odd bank
        macro_port_watch #(
            .MACRO ($sformatf("u_lane[%0d].u_lane.u_buffer.u_odd.u_macro", lane)),
            .PORT  ("read")
        ) u_odd_read (
            .clk       (`ODD_BANK.rclk),
            .enable    (`ODD_BANK.ren_in),
            .write     (1'b0),
            .address   (`ODD_BANK.raddr_in),
            .data      (64'd0),
            .mask      (64'd0),
            .read_data (`ODD_BANK.rdata_out),
            .memory    (`ODD_BANK.memory)
        );

        macro_port_watch #(
            .MACRO ($sformatf("u_lane[%0d].u_lane.u_buffer.u_odd.u_macro", lane)),
            .PORT  ("write")
        ) u_odd_write (
            .clk       (`ODD_BANK.wclk),
            .enable    (`ODD_BANK.wen_in),
            .write     (1'b1),
            .address   (`ODD_BANK.waddr_in),
            .data      (`ODD_BANK.wdata_in),
            .mask      (`ODD_BANK.wmask_in),
            .read_data (64'd0),
            .memory    (`ODD_BANK.memory)
        );

        // coefficient RAM
        macro_port_watch #(
            .MACRO ($sformatf("u_lane[%0d].u_lane.u_coef.u_ram.u_macro", lane)),
            .PORT  ("ram")
        ) u_coef_ram (
            .clk       (`COEF_RAM.clk),
            .enable    (`COEF_RAM.ce_in),
            .write     (`COEF_RAM.we_in),
            .address   (`COEF_RAM.addr_in),
            .data      (`COEF_RAM.wd_in),
            .mask      ({64{1'b1}}),
            .read_data (`COEF_RAM.rd_out),
            .memory    (`COEF_RAM.memory)
        );

    end

`undef COEF_RAM
`undef ODD_BANK
`undef EVEN_BANK
`undef MACRO_LANE

endmodule
