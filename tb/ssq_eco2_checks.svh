  // ECO TWO, LANE GATE HOLD
  // Probes of the lane gate's closed state (dut.lane_hold). Like the other probes they sample at
  // the falling clock edge, between the design's updates.
  string eco2_test;

  initial if (!$value$plusargs("test=%s", eco2_test)) eco2_test = "workload";

  wire eco2_pipe_busy = dut.u_exec.e1_valid | dut.u_exec.e1_read | dut.u_exec.e2_valid | dut.u_exec.e3_valid_q |
                        dut.u_exec.e4_valid_q | dut.u_exec.e5_valid_q | dut.u_exec.e6_close_q | dut.u_exec.wb_first |
                        dut.wb_busy;
  wire eco2_issue_free = dut.u_exec.running & ~dut.coef_req & ~dut.u_exec.close_stall & ~dut.u_exec.preload_due;
  wire eco2_pipe_full = dut.u_exec.e1_valid & dut.u_exec.e2_valid & dut.u_exec.e3_valid_q & dut.u_exec.e4_valid_q &
                        dut.u_exec.e5_valid_q;
  wire eco2_tile_due = dut.u_exec.waiting & (dut.u_exec.in_held | dut.u_exec.in_token);

  // Every load and every bank access on clk_lane, which the edge at the end of the cycle serves
  wire eco2_lane_wanted = dut.ib_b_en | (|dut.cb_en) | dut.e2_rd_h0 | dut.e2_rd_h1 | dut.e2_rd_coef | dut.e3_valid |
                          dut.e4_valid | dut.e5_valid | dut.e6_close | dut.flag_clear;

  // Open in the base, closed by the hold
  wire eco2_closed = dut.en_lane & ~dut.lane_open;

  // A quiet cycle, as the specification defines it
  wire eco2_quiet = dut.u_regs.busy & ~eco2_pipe_busy & (dut.u_exec.state != 3'd4) & (dut.u_exec.state != 3'd5) &
                    ~eco2_tile_due;
  bit  eco2_held_quiet = 0;

  // Counts
  longint eco2_lane_edges = 0;
  longint eco2_edges_seen = 0;
  bit     eco2_wanted_seen = 0;
  bit     eco2_closed_seen = 0;
  bit     eco2_hold_seen = 0;
  longint eco2_cycle = 0;
  longint eco2_busy_cycles = 0;
  longint eco2_base_cycles = 0;
  longint eco2_held_cycles = 0;
  longint eco2_held_busy_cycles = 0;
  longint eco2_recovery_cycles = 0;
  int     eco2_closures = 0;
  int     eco2_due_held = 0;
  longint eco2_start_cycle = -1;
  longint eco2_hold_cycle = 0;
  int     eco2_quiet_cycles = 0;
  int     eco2_quiet_longest = 0;

  // DR-6 cases
  longint eco2_full_cycle = -1000;
  longint eco2_posted_cycle = -1000;
  longint eco2_in_place_cycle = -1000;
  longint eco2_inner_cycle = -1000;
  bit     eco2_closed_at_end = 0;
  int     eco2_in_place_full_hits = 0;
  int     eco2_stream_end_hits = 0;
  int     eco2_inner_branch_hits = 0;
  int     eco2_coef_held_hits = 0;

  always @(posedge dut.clk_lane) eco2_lane_edges++;

  always @(negedge clk) begin
    if (!dut.core_rst_n) begin
      eco2_held_quiet = 0;
      eco2_wanted_seen = 0;
      eco2_hold_seen = 0;
      eco2_closed_at_end = 0;
      eco2_quiet_cycles = 0;
      eco2_due_held = 0;
      eco2_start_cycle = -1;
    end else begin
      eco2_cycle++;

      // A set hold means an empty pipeline, and the sequencer could not issue even without it
      if (dut.lane_hold && (eco2_pipe_busy || dut.u_exec.issue || dut.u_exec.preload || eco2_issue_free))
        fail($sformatf("lane gate held with E1 to E6 or write-back busy or a bundle due (E1 %b read %b E2..E6 %b%b%b%b%b W %b%b issue %b)",
                       dut.u_exec.e1_valid, dut.u_exec.e1_read, dut.u_exec.e2_valid, dut.u_exec.e3_valid_q,
                       dut.u_exec.e4_valid_q, dut.u_exec.e5_valid_q, dut.u_exec.e6_close_q, dut.u_exec.wb_first,
                       dut.wb_busy, eco2_issue_free));

      // A load or bank access in the last cycle got its lane clock edge
      if (eco2_wanted_seen && eco2_lane_edges == eco2_edges_seen)
        fail($sformatf("clk_lane did not pulse for a lane load or bank access%s",
                       eco2_closed_seen ? ", the hold had closed the gate" : ""));

      // Watchdogs: the hold lets go in the cycle after a tile can start, and a started stream
      // ends within 150,000 cycles, five times the longest stream of the runs
      eco2_due_held = (dut.lane_hold && eco2_tile_due) ? eco2_due_held + 1 : 0;
      if (eco2_due_held > 1) fail("lane gate still held two cycles after a tile could start");
      if (dut.start) eco2_start_cycle = eco2_cycle;
      if (dut.u_regs.stream_end) eco2_start_cycle = -1;
      if (dut.lane_hold && !eco2_hold_seen) eco2_hold_cycle = eco2_cycle;
      if (eco2_start_cycle >= 0 && eco2_cycle - eco2_start_cycle > 150000)
        fail($sformatf("stream not ended 150000 cycles after START (lane hold %b, last set %0d cycles ago)",
                       dut.lane_hold, eco2_cycle - eco2_hold_cycle));

      // Once set, the hold stays set while the cycles stay quiet: busy, the pipeline and
      // write-back empty, the sequencer neither running nor draining, and no tile due
      if (eco2_held_quiet && !dut.lane_hold)
        fail("lane gate hold let go in a quiet cycle");
      eco2_held_quiet = dut.lane_hold && eco2_quiet;

      eco2_wanted_seen = eco2_lane_wanted;
      eco2_closed_seen = eco2_closed;
      eco2_edges_seen = eco2_lane_edges;

      // Figures
      if (dut.u_regs.busy) eco2_busy_cycles++;
      if (dut.en_lane) eco2_base_cycles++;
      if (eco2_closed) eco2_held_cycles++;
      if (eco2_closed && dut.u_regs.busy) eco2_held_busy_cycles++;
      if (eco2_closed && dut.lane_recovery) eco2_recovery_cycles++;
      if (dut.lane_hold && !eco2_hold_seen) eco2_closures++;
      eco2_quiet_cycles = (dut.u_regs.busy && !dut.u_exec.issue) ? eco2_quiet_cycles + 1 : 0;
      if (eco2_quiet_cycles > eco2_quiet_longest) eco2_quiet_longest = eco2_quiet_cycles;

      // In-place steer right after a full lane pipeline: the tile's results are posted first,
      // then the steer, then the hold
      if (eco2_pipe_full) eco2_full_cycle = eco2_cycle;
      if (dut.out_ready_push && eco2_cycle - eco2_full_cycle <= 16) eco2_posted_cycle = eco2_cycle;
      if (dut.steer_push && dut.steer_data[4] && eco2_posted_cycle > eco2_full_cycle &&
          eco2_cycle - eco2_full_cycle <= 24)
        eco2_in_place_cycle = eco2_cycle;

      // Coefficient access granted with the hold set
      if (dut.coef_req && dut.lane_hold) eco2_coef_held_hits++;

      // Branch at a branch point inside the tile
      if (dut.steer_push && !dut.steer_data[4] && !dut.u_exec.tile_end) eco2_inner_cycle = eco2_cycle;

      if (dut.lane_hold && !eco2_hold_seen) begin
        if (eco2_cycle - eco2_in_place_cycle <= 3) eco2_in_place_full_hits++;
        if (eco2_cycle - eco2_inner_cycle <= 3) eco2_inner_branch_hits++;
        if (dut.u_exec.done && dut.u_regs.busy) eco2_closed_at_end = 1;
      end

      // End of stream: the hold closed the gate after the last write-back, and DONE still rises
      if (dut.start) eco2_closed_at_end = 0;
      if (dut.u_regs.stream_end && eco2_closed_at_end) eco2_stream_end_hits++;

      eco2_hold_seen = dut.lane_hold;
    end
  end

  function automatic void eco2_require(string what, int count, bit needed);
    $display("bench: eco2: %s: %0d", what, count);
    if (needed && count == 0) $display("BENCH FAIL eco2: %s: never seen", what);
  endfunction

  final begin
    $display("FIGURE eco2_busy_cycles %0d", eco2_busy_cycles);
    $display("FIGURE eco2_base_lane_cycles %0d", eco2_base_cycles);
    $display("FIGURE eco2_lane_edges %0d", eco2_lane_edges);
    $display("FIGURE eco2_held_cycles %0d", eco2_held_cycles);
    $display("FIGURE eco2_held_busy_cycles %0d", eco2_held_busy_cycles);
    $display("FIGURE eco2_held_recovery_cycles %0d", eco2_recovery_cycles);
    $display("FIGURE eco2_closures %0d", eco2_closures);
    $display("bench: eco2: longest run of busy cycles without an issue: %0d", eco2_quiet_longest);
    eco2_require("in-place steers after a full lane pipeline, then held", eco2_in_place_full_hits, eco2_test == "inplace");
    eco2_require("streams ended with the gate held after the last write-back", eco2_stream_end_hits,
                 eco2_test == "workload" || eco2_test == "branch" || eco2_test == "inplace");
    eco2_require("branches inside a tile, then held in recovery", eco2_inner_branch_hits, eco2_test == "branch");
    eco2_require("coefficient accesses with the hold set", eco2_coef_held_hits, eco2_test == "ahb");
  end
