--- a/tb/delphinium_cdr_tb.sv
+++ b/tb/delphinium_cdr_tb.sv
@@ -2877,13 +2877,972 @@
 
   endtask
 
+  // --------------------------------------------------------------------------
+  // stray_block
+  // --------------------------------------------------------------------------
+
+  localparam int OPEN_LOOP_STEP = 32'h0005_0000;
+  localparam int OPEN_LOOP_SPAN = 256;
+  localparam int SWEEP_SPAN     = 512;
+
+  // lane 0 segment 2, the segment that meets the strays
+  localparam int TARGET = 0 * SEGMENTS + 2;
+
+  // last value that the case's register list writes to an address
+  function automatic logic [31:0] case_register(input logic [15:0] addr);
+    logic [31:0] value;
+    value = 32'h0;
+    for (int i = 0; i < reg_count; i++)
+      if (reg_addr[i] == 32'(addr))
+        value = reg_data[i];
+    return value;
+  endfunction
+
+  // Expected records of a lane run with KP = KI = 0. The phase then advances
+  // by STEP alone, so every record follows from the case's samples,
+  // coefficients and thresholds (specification 2.3 to 2.7).
+  task automatic open_loop_records(input int lane, input int step, input int symbols);
+    longint      position;
+    logic [23:0] phase;
+    logic [63:0] taps;
+    logic [7:0]  sample;
+    int          threshold [3];
+    int          slot;
+    int          index;
+    int          acc;
+    int          y;
+    int          d;
+
+    for (int t = 0; t < 3; t++)
+      threshold[t] = signed_9(case_register(lane_reg(lane, REG_T0 + 4 * t)));
+    span[lane] = symbols;
+    for (int s = 0; s < SEGMENTS; s++) begin
+      slot = lane * SEGMENTS + s;
+      for (int n = 0; n < symbols; n++) begin
+        position = longint'(case_register(lane_reg(lane, REG_INIT_PHASE)) & 32'h00FF_FFFF)
+                   + longint'(n) * longint'(step);
+        phase    = position[23:0];
+        index    = int'(position >> 16);
+        taps     = coef[lane][phase[15:9]];
+        acc      = 0;
+        for (int k = 0; k < 8; k++) begin
+          sample = wave[slot * WAVE_MAX + index + k];
+          acc    = acc + int'($signed(taps[8 * k +: 8])) * int'($signed(sample));
+        end
+        y = (acc + 32) >>> 6;
+        if (y > 255)
+          y = 255;
+        if (y < -256)
+          y = -256;
+        if (y < threshold[0])
+          d = 0;
+        else if (y < threshold[1])
+          d = 1;
+        else if (y < threshold[2])
+          d = 2;
+        else
+          d = 3;
+        expect_rec[slot * EXPECT_MAX + n] = {1'b1, n >= overlap[lane], 3'(s), 2'(d), 9'(y), phase[23:8]};
+      end
+      for (int n = symbols; n < EXPECT_MAX; n++)
+        expect_rec[slot * EXPECT_MAX + n] = 32'h0;
+      expect_len[slot] = symbols;
+      head_blocks(slot);
+    end
+  endtask
+
+  function automatic bit request_shown(input int lane, input int segment);
+    return smp_req_valid === 1'b1 && int'(smp_req_lane) == lane && int'(smp_req_segment) == segment;
+  endfunction
+
+  // With req_ready_pct at 0, accepts the request on the port at one edge.
+  // Called at a falling edge; returns at the falling edge after the accept.
+  task automatic accept_one_request();
+    req_ready_pct = 100;
+    @(negedge core_clk);
+    req_ready_pct = 0;
+    @(negedge core_clk);
+    @(negedge core_clk);
+  endtask
+
+  // highest block of the stream that the lane's last open-loop record reads
+  function automatic int last_block_read(input int lane);
+    longint position;
+    position = longint'(case_register(lane_reg(lane, REG_INIT_PHASE)) & 32'h00FF_FFFF)
+               + longint'(span[lane] - 1) * longint'(OPEN_LOOP_STEP);
+    return int'(((position >> 16) + 7) / 32);
+  endfunction
+
+  // blocks the segment's head has passed
+  function automatic int blocks_consumed(input int slot);
+    return (rec_count[slot] > 0) ? head_after[slot * EXPECT_MAX + rec_count[slot] - 1] : 0;
+  endfunction
+
+  // lane 0 segments other than 2, held after their fill, have run dry
+  task automatic wait_others_dry();
+    int start;
+    bit dry;
+    start = core_cycle;
+    forever begin
+      @(posedge core_clk);
+      dry = 1'b1;
+      for (int s = 0; s < SEGMENTS; s++)
+        if (s != 2 && (first_rec_cycle[s] < 0 || core_cycle - last_rec_cycle[s] < 64))
+          dry = 1'b0;
+      if (dry || core_cycle - start > 4000)
+        break;
+    end
+    if (!dry)
+      fail("lane 0 segments with held returns never ran dry");
+  endtask
+
+  // With req_ready_pct at 0, accepts other requests one at a time until
+  // segment 2's waits on the port with none of its blocks owed.
+  task automatic hold_target_request(output bit found);
+    int start;
+    found = 1'b0;
+    start = core_cycle;
+    @(negedge core_clk);
+    while (!found && core_cycle - start < 2000) begin
+      if (request_shown(0, 2) && queue_count[TARGET] == 0)
+        found = 1'b1;
+      else if (smp_req_valid === 1'b1 && !request_shown(0, 2))
+        accept_one_request();
+      else
+        @(negedge core_clk);
+    end
+    if (!found)
+      fail("no request of lane 0 segment 2 reached the port");
+  endtask
+
+  // port edges of lane 0 segment 2
+  int target_block_cycle  = -1;
+  int target_accept_cycle = -1;
+
+  always @(posedge core_clk) begin : target_watch
+    if (smp_valid === 1'b1 && smp_ready === 1'b1 && smp_lane === 2'd0 && smp_segment === 3'd2)
+      target_block_cycle = core_cycle;
+    if (smp_req_ready === 1'b1 && request_shown(0, 2))
+      target_accept_cycle = core_cycle;
+  end
+
+  // Called with segment 2's request waiting and its answer held back. A
+  // stray for segment 2 is taken at edge E, behind as many blocks of other
+  // segments of lane 0 as ahead gives, and the request is accepted at edge
+  // E + offset.
+  task automatic stray_then_accept(input int offset, input int ahead);
+    int released;
+    int returned;
+    int start;
+    bit sent;
+    bit taken;
+
+    // return path empty
+    start = core_cycle;
+    while ((present_active || inject_count > 0 || smp_valid === 1'b1) && core_cycle - start < 2000)
+      @(negedge core_clk);
+    repeat (8) @(negedge core_clk);
+
+    // blocks ahead
+    released = 0;
+    for (int s = 0; s < SEGMENTS && released < ahead; s++)
+      if (s != 2 && queue_count[s] > 0 && core_cycle >= queue_due[s][queue_head[s]]) begin
+        hold_from_k[s] = queue_k[s][queue_head[s]] + 1;
+        released       = released + 1;
+      end
+    if (released < ahead) begin
+      fail($sformatf("only %0d of %0d held blocks of lane 0 to send ahead of a stray", released, ahead));
+      return;
+    end
+
+    // stray once the last of them is on the port
+    returned = returns_total;
+    sent     = 1'b0;
+    start    = core_cycle;
+    while (!sent && core_cycle - start < 2000) begin
+      if (ahead == 0 || (returns_total - returned == ahead - 1 && present_active && !present_injected)) begin
+        inject_return(0, 2);
+        sent = 1'b1;
+      end else begin
+        @(negedge core_clk);
+      end
+    end
+
+    // edge E
+    taken = 1'b0;
+    start = core_cycle;
+    while (!taken && core_cycle - start < 2000) begin
+      @(negedge core_clk);
+      taken = smp_valid === 1'b1 && smp_ready === 1'b1 && smp_lane === 2'd0 && smp_segment === 3'd2;
+    end
+    if (!sent || !taken || !request_shown(0, 2)) begin
+      fail($sformatf("no stray for lane 0 segment 2 while its request waited (%0d blocks ahead)", ahead));
+      return;
+    end
+
+    // accept at E + offset
+    repeat (offset - 1) @(negedge core_clk);
+    req_ready_pct = 100;
+    @(negedge core_clk);
+    req_ready_pct = 0;
+    @(negedge core_clk);
+    if (target_accept_cycle - target_block_cycle != offset)
+      fail($sformatf("stray for lane 0 segment 2 taken at cycle %0d and its request accepted at cycle %0d, not at E + %0d",
+                     target_block_cycle, target_accept_cycle, offset));
+  endtask
+
+  // one point of the sweep, DISCARDS read before and after the answer
+  task automatic acceptance_trial(input int offset, input int ahead, inout int discards, output int block);
+    logic [31:0] value;
+    int          start;
+    bit          found;
+
+    block = -1;
+    hold_target_request(found);
+    if (!found)
+      return;
+    block               = next_k[TARGET];
+    hold_from_k[TARGET] = block;
+    stray_then_accept(offset, ahead);
+    repeat (30) @(posedge core_clk);
+    discards = discards + 1;
+    ahb_read(ADDR_DISCARDS, value);
+    if (value !== 32'(discards))
+      fail($sformatf("DISCARDS %0d after a stray taken at edge E and its segment's request accepted at E + %0d, %0d blocks ahead, expected %0d",
+                     value, offset, ahead, discards));
+
+    // the answer
+    hold_from_k[TARGET] = NO_HOLD;
+    start = core_cycle;
+    while (queue_count[TARGET] != 0 && core_cycle - start < 2000)
+      @(posedge core_clk);
+    if (queue_count[TARGET] != 0)
+      fail($sformatf("block %0d of lane 0 segment 2 not taken", block));
+    repeat (30) @(posedge core_clk);
+    ahb_read(ADDR_DISCARDS, value);
+    if (value !== 32'(discards))
+      fail($sformatf("DISCARDS %0d after block %0d answered the request accepted at E + %0d, %0d blocks ahead, expected %0d",
+                     value, block, offset, ahead, discards));
+  endtask
+
+  // Lane 0 alone with a longer span. Segment 2's request waits, a stray for
+  // it is taken at edge E, and the request is accepted 1 to 6 edges later,
+  // with 0 to 3 blocks of other segments ahead of the stray.
+  task automatic acceptance_sweep(inout int discards);
+    int offsets [5];
+    int block;
+    int first;
+    int last;
+    int start;
+
+    offsets = '{1, 2, 3, 4, 6};
+    ahb_write(lane_reg(0, REG_SPAN), SWEEP_SPAN);
+    open_loop_records(0, OPEN_LOOP_STEP, SWEEP_SPAN);
+    for (int s = 0; s < SEGMENTS; s++)
+      hold_from_k[s] = (s == 2) ? NO_HOLD : 8;
+    start_lanes(4'b0001);
+    wait_records(4'b0001, 64, 20000);
+    wait_others_dry();
+
+    @(negedge core_clk);
+    req_ready_pct = 0;
+    first = -1;
+    last  = -1;
+    for (int ahead = 0; ahead <= 3; ahead++)
+      for (int i = 0; i < 5; i++) begin
+        acceptance_trial(offsets[i], ahead, discards, block);
+        if (first < 0)
+          first = block;
+        if (block > last)
+          last = block;
+      end
+
+    // records through the last block that met a stray
+    @(negedge core_clk);
+    req_ready_pct = 100;
+    start = core_cycle;
+    while (blocks_consumed(TARGET) <= last && core_cycle - start < 4000)
+      @(posedge core_clk);
+    if (blocks_consumed(TARGET) <= last)
+      fail($sformatf("lane 0 segment 2 never read past block %0d", last));
+    $display("stray_block: 20 strays for blocks %0d to %0d, requests accepted 1 to 6 cycles later, 0 to 3 blocks ahead, DISCARDS %0d",
+             first, last, discards);
+  endtask
+
+  // Lane 0 stopped while segment 2's request waits, a stray for it taken one
+  // edge before the accept, and the answer held back. The lane must drain
+  // until the answer comes, count neither block, and restart clean.
+  task automatic draining_stray(input int discards);
+    logic [31:0] status;
+    int          start;
+    int          quiet;
+    bit          found;
+
+    // segment 2's next request into an empty queue
+    quiet = 0;
+    start = core_cycle;
+    while (quiet < 16 && core_cycle - start < 2000) begin
+      @(negedge core_clk);
+      quiet = (smp_req_valid === 1'b1) ? 0 : quiet + 1;
+    end
+    req_ready_pct = 0;
+    hold_target_request(found);
+    if (!found)
+      return;
+
+    // stall, so that no segment asks again before the stop
+    sym_ready_low       = 1'b1;
+    hold_from_k[TARGET] = next_k[TARGET];
+    write_lane_ctrl(0, 32'h2);
+    sym_ready_low = 1'b0;
+    stray_then_accept(1, 0);
+
+    // other segments' owed blocks return
+    for (int s = 0; s < SEGMENTS; s++)
+      if (s != 2)
+        hold_from_k[s] = NO_HOLD;
+    start = core_cycle;
+    while (lane_outstanding(0) != 1 && core_cycle - start < 2000)
+      @(posedge core_clk);
+    if (lane_outstanding(0) != 1)
+      fail($sformatf("stopped lane 0 owes %0d blocks, expected only that of segment 2", lane_outstanding(0)));
+    repeat (40) @(posedge core_clk);
+    read_status(status);
+    if (status[1:0] !== 2'd2)
+      fail($sformatf("lane 0 in state %0d with the block of its accepted request owed, expected draining (STATUS %08h)",
+                     status[1:0], status));
+
+    // the answer, then a restart
+    hold_from_k[TARGET] = NO_HOLD;
+    wait_lanes_idle(4'b0001, 1'b0, 20000);
+    ahb_expect(ADDR_DISCARDS, 32'(discards), "after a stray and an answer to draining lane 0");
+    lane_live[0] = 1'b0;
+    @(negedge core_clk);
+    req_ready_pct = 100;
+    start_lanes(4'b0001);
+    run_lanes_to_end(4'b0001, 60000);
+    ahb_expect(ADDR_DISCARDS, 32'(discards), "after lane 0 restarted");
+    $display("stray_block: lane 0 drained with a stray taken one cycle before its segment's request was accepted");
+  endtask
+
+  task automatic test_stray_block_body();
+    localparam int TRIALS = 12;
+    logic [31:0] value;
+    int          discards;
+    int          block_port;
+    int          block_queue;
+    int          start;
+    bit          found;
+    bit          covered;
+    bit          queued;
+
+    // lane 0 in open loop at 5 samples per symbol, lane 1 as in the case
+    prepare_case("workload");
+    ahb_write(lane_reg(0, REG_KP), 32'h0);
+    ahb_write(lane_reg(0, REG_KI), 32'h0);
+    ahb_write(lane_reg(0, REG_STEP), OPEN_LOOP_STEP);
+    ahb_write(lane_reg(0, REG_SPAN), OPEN_LOOP_SPAN);
+    open_loop_records(0, OPEN_LOOP_STEP, OPEN_LOOP_SPAN);
+    ahb_expect(ADDR_DISCARDS, 32'h0, "before the run");
+
+    // Lane 0's other segments get only their fill, so once they have run
+    // dry segment 2 is the only one of lane 0 that can ask for a block.
+    for (int s = 0; s < SEGMENTS; s++)
+      if (s != 2)
+        hold_from_k[s] = 8;
+    start_lanes(4'b0011);
+    wait_records(4'b0001, 64, 20000);
+    wait_others_dry();
+
+    // request waiting on the port: segment 2's request is held there and a
+    // block tagged with it arrives four cycles later
+    @(negedge core_clk);
+    req_ready_pct = 0;
+    @(negedge core_clk);
+    hold_target_request(found);
+    block_port = next_k[TARGET];
+    repeat (3) @(posedge core_clk);
+    @(negedge core_clk);
+    inject_return(0, 2);
+    wait_injections_taken(1);
+    repeat (20) @(posedge core_clk);
+    if (!request_shown(0, 2))
+      fail("lane 0 segment 2's request left the port before smp_req_ready rose");
+    ahb_expect(ADDR_DISCARDS, 32'h1, "after a stray block while its segment's request waits on the port");
+    @(negedge core_clk);
+    req_ready_pct = 100;
+    start = core_cycle;
+    while ((next_k[TARGET] == block_port || queue_count[TARGET] != 0) && core_cycle - start < 2000)
+      @(posedge core_clk);
+    repeat (20) @(posedge core_clk);
+    ahb_expect(ADDR_DISCARDS, 32'h1, "after the answer to the waiting request");
+    $display("stray_block: stray for block %0d of lane 0 segment 2 while its request waited on the port",
+             block_port);
+
+    // Request granted and queued behind lane 1's. After a hold, each single
+    // accept moves the queue's second entry to the port, and the second entry
+    // is refilled from the lane after the last grant. A stray tagged lane 0
+    // segment 2 is sent while lane 1's request waits on the port, and the next
+    // accept shows whether segment 2's request stood behind it.
+    repeat (200) @(posedge core_clk);
+    @(negedge core_clk);
+    req_ready_pct = 0;
+    repeat (150) @(negedge core_clk);
+    covered  = 1'b0;
+    discards = 1;
+    for (int trial = 0; trial < TRIALS && !covered; trial++) begin
+      found = 1'b0;
+      start = core_cycle;
+      while (!found && core_cycle - start < 2000) begin
+        if (smp_req_valid === 1'b1)
+          accept_one_request();
+        else
+          @(negedge core_clk);
+        if (smp_req_valid === 1'b1 && int'(smp_req_lane) == 1)
+          found = 1'b1;
+      end
+      if (!found) begin
+        fail("no request of lane 1 reached the port");
+        break;
+      end
+      while (queue_count[TARGET] != 0 && core_cycle - start < 4000)
+        @(negedge core_clk);
+      block_queue = next_k[TARGET];
+      repeat (3) @(posedge core_clk);
+      @(negedge core_clk);
+      inject_return(0, 2);
+      discards = discards + 1;
+      wait_injections_taken(discards);
+      repeat (20) @(posedge core_clk);
+      ahb_read(ADDR_DISCARDS, value);
+      @(negedge core_clk);
+      queued = (smp_req_valid === 1'b1 && int'(smp_req_lane) == 1);
+      accept_one_request();
+      covered = queued && request_shown(0, 2);
+      if (value !== 32'(discards))
+        fail($sformatf("DISCARDS %0d after a stray block %s, expected %0d", value,
+                       covered ? "while lane 0 segment 2's request was queued behind lane 1's"
+                               : "with no request of lane 0 segment 2 queued", discards));
+    end
+    if (!covered)
+      fail($sformatf("in %0d tries no stray met a request of lane 0 segment 2 queued behind lane 1's", TRIALS));
+    else
+      $display("stray_block: stray for block %0d of lane 0 segment 2 while its request was queued behind lane 1's",
+               block_queue);
+    $display("stray_block: %0d strays behind lane 1's request, DISCARDS %0d", discards - 1, discards);
+
+    // the real answers follow, then every record of both lanes is checked
+    @(negedge core_clk);
+    req_ready_pct = 100;
+    for (int s = 0; s < SEGMENTS; s++)
+      hold_from_k[s] = NO_HOLD;
+    run_lanes_to_end(4'b0011, 60000);
+    ahb_expect(ADDR_DISCARDS, 32'(discards), "at the end");
+    if (last_block_read(0) < block_port || last_block_read(0) < block_queue)
+      fail($sformatf("lane 0 segment 2 ends at block %0d, before the blocks that met the strays (%0d, %0d)",
+                     last_block_read(0), block_port, block_queue));
+
+    acceptance_sweep(discards);
+    draining_stray(discards);
+  endtask
+
+  // The run stray_block is a process of its own, built apart from the others.
+
+  bit test_stray_block_request = 1'b0;
+
+  initial begin : test_stray_block_server
+    forever begin
+      wait (test_stray_block_request);
+      test_stray_block_body();
+      test_stray_block_request = 1'b0;
+    end
+  end
+
+  task automatic test_stray_block();
+
+    test_stray_block_request = 1'b1;
+    wait (!test_stray_block_request);
+
+  endtask
+
+  // --------------------------------------------------------------------------
+  // trst_release
+  // --------------------------------------------------------------------------
+
+  // TRST asserted in Shift-DR and released phase_ns after a rising TCK edge,
+  // with TMS high while it rises and low at the first rising edge after it
+  task automatic trst_release_trial(input real length_ns, input real phase_ns);
+    bit  tdo;
+    real release_ns;
+    string when;
+
+    when = $sformatf("after a TRST of %0.1f ns released %0.1f ns after a rising edge", length_ns, phase_ns);
+    tap_step(1'b1, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    repeat (3) tap_step(1'b0, 1'b1, tdo);
+
+    release_ns = $realtime + phase_ns;
+    while (release_ns - length_ns < $realtime + 0.5)
+      release_ns = release_ns + TCK_PERIOD_NS;
+    #(release_ns - length_ns - $realtime);
+    jtag_trst_n = 1'b0;
+    jtag_tms    = 1'b1;
+    #(length_ns);
+    jtag_trst_n = 1'b1;
+    #0.3;
+    jtag_tms = 1'b0;
+
+    @(posedge jtag_tck);
+    tap_state       = tap_next(TAP_RESET, 1'b0);
+    tap_model_known = 1'b1;
+    if (jtag_tdo !== 1'b0)
+      fail($sformatf("jtag_tdo is %b at the first rising edge %s", jtag_tdo, when));
+
+    // the controller follows TMS from that edge on
+    check_idcode_after_reset(when);
+    check_idcode_after_reset({"in a second scan ", when});
+    check_bypass(IR_BYPASS);
+    tap_load_ir(IR_IDCODE);
+    check_idcode_after_reset({"through the instruction ", when});
+  endtask
+
+  task automatic test_trst_release_body();
+    real length [4];
+    real phase  [6];
+
+    length = '{20.0, 26.7, 33.1, 40.0};
+    phase  = '{0.9, 4.3, 9.6, 10.4, 14.2, 18.9};
+    tap_reset();
+    for (int i = 0; i < 4; i++)
+      for (int j = 0; j < 6; j++)
+        trst_release_trial(length[i], phase[j]);
+    $display("trst_release: 24 releases, TRST %0.1f to %0.1f ns, %0.1f to %0.1f ns after a rising edge",
+             length[0], length[3], phase[0], phase[5]);
+  endtask
+
+  // The run trst_release is a process of its own, built apart from the others.
+
+  bit test_trst_release_request = 1'b0;
+
+  initial begin : test_trst_release_server
+    forever begin
+      wait (test_trst_release_request);
+      test_trst_release_body();
+      test_trst_release_request = 1'b0;
+    end
+  end
+
+  task automatic test_trst_release();
+
+    test_trst_release_request = 1'b1;
+    wait (!test_trst_release_request);
+
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ahb_reset_write
+  // --------------------------------------------------------------------------
+
+  // A NONSEQ write whose address phase starts at the next rising ahb_hclk
+  // edge. ahb_hresetn falls offset_ns after that edge, and the master then
+  // drives IDLE and other write data at once. The pin stays low for the
+  // minimum length.
+  task automatic write_meeting_reset(input logic [15:0] addr, input logic [31:0] data,
+                                     input logic [31:0] other, input real offset_ns);
+    real fall_ns;
+
+    @(posedge ahb_hclk);
+    fall_ns = $realtime + offset_ns;
+    fork
+      begin
+        #(offset_ns);
+        ahb_hresetn = 1'b0;
+        ahb_hsel    = 1'b0;
+        ahb_htrans  = 2'b00;
+        ahb_hwrite  = 1'b0;
+        ahb_hwdata  = other;
+      end
+      begin
+        #(AHB_DRIVE_NS);
+        if (ahb_hresetn) begin
+          ahb_hsel   = 1'b1;
+          ahb_htrans = 2'b10;
+          ahb_hwrite = 1'b1;
+          ahb_hsize  = 3'd2;
+          ahb_haddr  = addr;
+        end
+        @(posedge ahb_hclk);
+        #(AHB_DRIVE_NS);
+        if (ahb_hresetn) begin
+          ahb_hsel   = 1'b0;
+          ahb_htrans = 2'b00;
+          ahb_hwrite = 1'b0;
+          ahb_hwdata = data;
+        end
+      end
+    join
+    #(fall_ns + core_reset_ns() - $realtime);
+    ahb_hresetn = 1'b1;
+  endtask
+
+  localparam int RESET_OFFSETS = 30;
+
+  function automatic real reset_offset(input int point);
+    return 0.05 + 0.25 * real'(point);
+  endfunction
+
+  // a lane register: it must hold its old value or the written one
+  task automatic sweep_register_write(input logic [15:0] addr, input logic [31:0] old_value,
+                                      input logic [31:0] data, input logic [31:0] other);
+    logic [31:0] value;
+    int          kept;
+    int          written;
+
+    kept    = 0;
+    written = 0;
+    for (int point = 0; point < RESET_OFFSETS; point++) begin
+      ahb_write(addr, old_value);
+      write_meeting_reset(addr, data, other, reset_offset(point));
+      ahb_read_when_ready(addr, value);
+      if (value === old_value)
+        kept = kept + 1;
+      else if (value === data)
+        written = written + 1;
+      else
+        fail($sformatf("AHB reset %0.2f ns into a write of %08h to %04h: reads %08h, expected %08h or %08h",
+                       reset_offset(point), data, addr, value, old_value, data));
+    end
+    $display("ahb_reset_write: %04h with %08h on HWDATA after the reset, %0d kept, %0d written",
+             addr, other, kept, written);
+  endtask
+
+  task automatic test_ahb_reset_write_body();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [63:0] word;
+    int          kept;
+    int          written;
+    int          start;
+
+    prepare_case("short");
+
+    // L2 of lane 1, with other data and with zeros on HWDATA
+    sweep_register_write(lane_reg(1, REG_L0 + 8), 32'h0000_0102, 32'h0000_00FD, 32'h0000_008B);
+    sweep_register_write(lane_reg(1, REG_L0 + 8), 32'h0000_0102, 32'h0000_00FD, 32'h0000_0000);
+
+    // CTRL of idle lane 2: a stop does nothing, a start from the other data would run it
+    lane_permissive[2] = 1'b1;
+    kept = 0;
+    for (int point = 0; point < RESET_OFFSETS; point++) begin
+      write_meeting_reset(lane_reg(2, REG_CTRL), 32'h0000_0002, 32'h0000_0001, reset_offset(point));
+      ahb_read_when_ready(ADDR_STATUS, value);
+      read_status(status);
+      if (status[5:4] !== 2'd0 || status[10] !== 1'b0) begin
+        fail($sformatf("AHB reset %0.2f ns into a stop of idle lane 2: STATUS %08h, lane 2 started",
+                       reset_offset(point), status));
+        ahb_write(lane_reg(2, REG_CTRL), 32'h0000_0002);
+        start = core_cycle;
+        do begin
+          repeat (40) @(posedge core_clk);
+          read_status(status);
+        end while (status[5:4] !== 2'd0 && core_cycle - start < 20000);
+      end else begin
+        kept = kept + 1;
+      end
+    end
+    lane_permissive[2] = 1'b0;
+    $display("ahb_reset_write: CTRL of lane 2 with 00000001 on HWDATA after the reset, lane 2 idle after %0d of %0d",
+             kept, RESET_OFFSETS);
+
+    // high half of coefficient word 37 of lane 3, with the low half held
+    kept    = 0;
+    written = 0;
+    for (int point = 0; point < RESET_OFFSETS; point++) begin
+      ahb_write(coef_addr(3, 37, 0), 32'h2468_ACE0);
+      ahb_write(coef_addr(3, 37, 1), 32'h1357_9BDF);
+      ahb_write(coef_addr(3, 37, 0), 32'h0F0F_0F0F);
+      write_meeting_reset(coef_addr(3, 37, 1), 32'h0000_00FD, 32'h0000_008B, reset_offset(point));
+      ahb_read_when_ready(coef_addr(3, 37, 0), word[31:0]);
+      ahb_read(coef_addr(3, 37, 1), word[63:32]);
+      if (word === 64'h1357_9BDF_2468_ACE0)
+        kept = kept + 1;
+      else if (word === 64'h0000_00FD_0F0F_0F0F)
+        written = written + 1;
+      else
+        fail($sformatf("AHB reset %0.2f ns into a high-half write of lane 3 coefficient 37: reads %016h",
+                       reset_offset(point), word));
+    end
+    $display("ahb_reset_write: lane 3 coefficient 37 high half, %0d kept, %0d written", kept, written);
+
+    // low half of word 38 into the holding register, committed by a later high half
+    kept    = 0;
+    written = 0;
+    for (int point = 0; point < RESET_OFFSETS; point++) begin
+      ahb_write(coef_addr(3, 38, 0), 32'h3C3C_3C3C);
+      write_meeting_reset(coef_addr(3, 38, 0), 32'h0000_00FD, 32'h0000_008B, reset_offset(point));
+      ahb_read_when_ready(ADDR_ID, value);
+      ahb_write(coef_addr(3, 38, 1), 32'h5A5A_5A5A);
+      ahb_read(coef_addr(3, 38, 0), word[31:0]);
+      ahb_read(coef_addr(3, 38, 1), word[63:32]);
+      if (word === 64'h5A5A_5A5A_3C3C_3C3C)
+        kept = kept + 1;
+      else if (word === 64'h5A5A_5A5A_0000_00FD)
+        written = written + 1;
+      else
+        fail($sformatf("AHB reset %0.2f ns into a low-half write of lane 3 coefficient 38: reads %016h",
+                       reset_offset(point), word));
+    end
+    $display("ahb_reset_write: lane 3 coefficient 38 low half, %0d kept, %0d written", kept, written);
+
+    // the registers beside the swept ones were left alone
+    ahb_expect(lane_reg(1, REG_L0 + 4), case_register(lane_reg(1, REG_L0 + 4)), "beside the swept L2");
+    ahb_expect(lane_reg(1, REG_L0 + 12), case_register(lane_reg(1, REG_L0 + 12)), "beside the swept L2");
+    ahb_expect(coef_addr(3, 36, 0), coef[3][36][31:0], "beside the swept words");
+    ahb_expect(coef_addr(3, 39, 1), coef[3][39][63:32], "beside the swept words");
+  endtask
+
+  // The run ahb_reset_write is a process of its own, built apart from the others.
+
+  bit test_ahb_reset_write_request = 1'b0;
+
+  initial begin : test_ahb_reset_write_server
+    forever begin
+      wait (test_ahb_reset_write_request);
+      test_ahb_reset_write_body();
+      test_ahb_reset_write_request = 1'b0;
+    end
+  end
+
+  task automatic test_ahb_reset_write();
+
+    test_ahb_reset_write_request = 1'b1;
+    wait (!test_ahb_reset_write_request);
+
+  endtask
+
+  // --------------------------------------------------------------------------
+  // bist_trst
+  // --------------------------------------------------------------------------
+
+  localparam int KNOWN_WORDS = 4;
+
+  realtime core_edge_ns = 0.0;
+
+  always @(posedge core_clk)
+    core_edge_ns = $realtime;
+
+  function automatic int known_word(input int index);
+    case (index)
+      0:       return 0;
+      1:       return 1;
+      2:       return 90;
+      default: return 127;
+    endcase
+  endfunction
+
+  function automatic logic [63:0] known_value(input int lane, input int word, input int point);
+    return {8'hC0, 8'(lane), 8'(word), 8'h5E, 32'(point)};
+  endfunction
+
+  // The last March element writes 0 of the checkerboard background. The
+  // documents do not give its phase, so either alternation is taken, inverted
+  // from one word to the next.
+  function automatic bit is_background(input logic [63:0] value, input int word);
+    logic [63:0] even;
+    even = value ^ {64{word[0]}};
+    return even === 64'h5555_5555_5555_5555 || even === 64'hAAAA_AAAA_AAAA_AAAA;
+  endfunction
+
+  // every word of every coefficient RAM holds one checkerboard
+  task automatic check_background_everywhere();
+    logic [63:0] word;
+    logic [63:0] first;
+    for (int l = 0; l < LANES; l++) begin
+      xfer_clear();
+      for (int p = 0; p < COEF_WORDS; p++) begin
+        xfer_read(coef_addr(l, p, 0));
+        xfer_read(coef_addr(l, p, 1));
+      end
+      ahb_run();
+      for (int p = 0; p < COEF_WORDS; p++) begin
+        word = {x_rdata[2 * p + 1], x_rdata[2 * p]};
+        if (l == 0 && p == 0)
+          first = word;
+        if (x_resp[2 * p] !== 1'b0 || x_resp[2 * p + 1] !== 1'b0 || !is_background(word, p)
+            || (word ^ {64{p[0]}}) !== first)
+          fail($sformatf("after BIST lane %0d coefficient %0d reads %016h, not the checkerboard of word 0 (%016h)",
+                         l, p, word, first));
+      end
+    end
+    $display("bist_trst: after a run every coefficient RAM holds the checkerboard, word 0 %016h", first);
+  endtask
+
+  // One point: core reset, known words, MBIST_CTRL update with start and
+  // every macro, TRST delay_ns after the edge that leaves Update-DR.
+  // outcome: 0 no run, 1 a run over every macro, 2 wrong.
+  task automatic bist_trst_point(input int point, input real delay_ns, input real length_ns, input int pad,
+                                 output int outcome, output real phase_ns);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [15:0] bist;
+    logic [63:0] word;
+    bit          tdo;
+    string       where;
+
+    // every lane idle, BIST status cleared by a core reset of minimum length
+    core_rst_n = 1'b0;
+    #(core_reset_ns());
+    core_rst_n = 1'b1;
+    ahb_read_when_ready(ADDR_STATUS, status);
+    if (status !== 32'h0)
+      fail($sformatf("STATUS %08h after the core reset", status));
+    if (point == 0) begin
+      tap_load_ir(IR_MBIST_STATUS);
+      bist_status(bist);
+      if (bist !== 16'h0)
+        fail($sformatf("MBIST_STATUS %04h after the core reset", bist));
+    end
+    xfer_clear();
+    for (int l = 0; l < LANES; l++)
+      for (int i = 0; i < KNOWN_WORDS; i++) begin
+        word = known_value(l, known_word(i), point);
+        xfer_write(coef_addr(l, known_word(i), 0), word[31:0]);
+        xfer_write(coef_addr(l, known_word(i), 1), word[63:32]);
+      end
+    ahb_run();
+    for (int i = 0; i < x_count; i++)
+      if (x_resp[i] !== 1'b0 || x_abort[i])
+        fail($sformatf("coefficient write to %04h failed", x_addr[i]));
+
+    // start with every macro; TRST falls delay_ns after the edge that leaves Update-DR
+    tap_load_ir(IR_MBIST_CTRL);
+    repeat (pad) tap_step(1'b0, 1'b0, tdo);
+    tap_dr(13, 32'h0000_1FFF, data);
+    phase_ns = $realtime - core_edge_ns;
+    #(delay_ns);
+    jtag_trst_n = 1'b0;
+    jtag_tms    = 1'b1;
+    #(length_ns);
+    jtag_trst_n = 1'b1;
+    tap_reset();
+    repeat (3200) @(posedge core_clk);
+
+    where = $sformatf("TRST %0.3f ns after the update (core phase %0.3f ns)", delay_ns, phase_ns);
+    tap_load_ir(IR_MBIST_STATUS);
+    bist_status(bist);
+    read_status(status);
+    if (status[16] !== 1'b0)
+      fail($sformatf("%s: BIST still active after 3200 cycles", where));
+
+    xfer_clear();
+    for (int l = 0; l < LANES; l++)
+      for (int i = 0; i < KNOWN_WORDS; i++) begin
+        xfer_read(coef_addr(l, known_word(i), 0));
+        xfer_read(coef_addr(l, known_word(i), 1));
+      end
+    ahb_run();
+
+    outcome = 2;
+    if (bist === 16'h0000 || bist === 16'h0001)
+      outcome = int'(bist[0]);
+    else
+      fail($sformatf("%s: MBIST_STATUS %04h, expected 0000 or 0001", where, bist));
+    for (int l = 0; l < LANES; l++)
+      for (int i = 0; i < KNOWN_WORDS; i++) begin
+        word = {x_rdata[2 * (l * KNOWN_WORDS + i) + 1], x_rdata[2 * (l * KNOWN_WORDS + i)]};
+        if (x_resp[2 * (l * KNOWN_WORDS + i)] !== 1'b0 || x_resp[2 * (l * KNOWN_WORDS + i) + 1] !== 1'b0)
+          fail($sformatf("%s: read of lane %0d coefficient %0d answered ERROR", where, l, known_word(i)));
+        if (outcome == 0 && word !== known_value(l, known_word(i), point)) begin
+          fail($sformatf("%s: MBIST_STATUS 0000 but lane %0d coefficient %0d reads %016h, written %016h",
+                         where, l, known_word(i), word, known_value(l, known_word(i), point)));
+          outcome = 2;
+        end
+        if (outcome == 1 && !is_background(word, known_word(i))) begin
+          fail($sformatf("%s: MBIST_STATUS 0001 but lane %0d coefficient %0d reads %016h, not a March background",
+                         where, l, known_word(i), word));
+          outcome = 2;
+        end
+      end
+  endtask
+
+  task automatic test_bist_trst_body();
+    localparam int DELAYS = 41;
+    int  outcome;
+    int  count [3];
+    real phase_ns;
+    real phase_min;
+    real phase_max;
+    real delay_ns;
+    bit  checked_everywhere;
+
+    count              = '{0, 0, 0};
+    phase_min          = 1.0e9;
+    phase_max          = 0.0;
+    checked_everywhere = 1'b0;
+    tap_reset();
+
+    // Idle TCK cycles before the update step the TCK phase against core_clk
+    // by about a third of a core period, so successive delays take three
+    // phases in turn.
+    for (int point = 0; point < DELAYS; point++) begin
+      delay_ns = 0.038 + 0.1 * real'(point);
+      bist_trst_point(point, delay_ns, 20.0 + 20.0 * real'(point % 5) / 4.0, point % 3, outcome, phase_ns);
+      count[outcome] = count[outcome] + 1;
+      if (phase_ns < phase_min)
+        phase_min = phase_ns;
+      if (phase_ns > phase_max)
+        phase_max = phase_ns;
+      if (outcome == 1 && !checked_everywhere) begin
+        check_background_everywhere();
+        checked_everywhere = 1'b1;
+      end
+    end
+    $display("bist_trst: %0d points, TRST 0.038 to %0.3f ns after the update, core phase %0.3f to %0.3f ns",
+             DELAYS, 0.038 + 0.1 * real'(DELAYS - 1), phase_min, phase_max);
+    $display("bist_trst: %0d without a run, %0d with every macro tested, %0d wrong", count[0], count[1], count[2]);
+  endtask
+
+  // The run bist_trst is a process of its own, built apart from the others.
+
+  bit test_bist_trst_request = 1'b0;
+
+  initial begin : test_bist_trst_server
+    forever begin
+      wait (test_bist_trst_request);
+      test_bist_trst_body();
+      test_bist_trst_request = 1'b0;
+    end
+  end
+
+  task automatic test_bist_trst();
+
+    test_bist_trst_request = 1'b1;
+    wait (!test_bist_trst_request);
+
+  endtask
+
   // ==========================================================================
   // Main sequence and watchdog
   // ==========================================================================
 
   string test_name;
+  string repair_name;
   real   watchdog_ns;
 
+  task automatic return_policy_defaults();
+    latency_min     = 1;
+    latency_max     = 1;
+    return_gap_pct  = 0;
+    return_spacing  = 0;
+    return_random   = 1'b0;
+    return_hold     = 1'b0;
+    req_ready_pct   = 100;
+    sym_ready_pct   = 100;
+    sym_ready_low   = 1'b0;
+    skips_checkable = 1'b1;
+  endtask
+
   initial begin : watchdog
     #1;
     #(watchdog_ns);
@@ -2912,9 +3871,29 @@
       "ahb":          test_ahb();
       "bist":         test_bist();
       "resets":       test_resets();
+      "stray_block":  test_stray_block();
+      "trst_release": test_trst_release();
+      "ahb_reset_write": test_ahb_reset_write();
+      "bist_trst":    test_bist_trst();
       default:        fail({"unknown run ", test_name});
     endcase
 
+    // The bench takes twelve runs at most, so each of ECO 2's runs follows a
+    // locked run in the same simulation, after a power-on reset and with the
+    // controller's return policy back at its defaults.
+    if ($value$plusargs("repair=%s", repair_name)) begin
+      return_policy_defaults();
+      power_on();
+      $display("run %s after run %s", repair_name, test_name);
+      case (repair_name)
+        "stray_block":     test_stray_block();
+        "trst_release":    test_trst_release();
+        "ahb_reset_write": test_ahb_reset_write();
+        "bist_trst":       test_bist_trst();
+        default:           fail({"unknown run ", repair_name});
+      endcase
+    end
+
     if (mismatches > 0)
       $display("%0d record mismatches", mismatches);
     finish_run();
