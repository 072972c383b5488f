  // ECO ONE, WRITE FIRST
  // Probes of the arbiter's write-first rule. Like the other probes they sample at the falling
  // clock edge, between the design's updates. +eco1_checks=MASK (hex, bit 0 offer, 1 four waiting,
  // 2 held read released, 3 held read stuck, 4 read after response, 5 the registered offer's
  // takes) leaves checks out, so that each can be seen failing alone.
  string eco1_test;
  int    eco1_checks = 'h3F;

  initial begin
    if (!$value$plusargs("test=%s", eco1_test)) eco1_test = "workload";
    void'($value$plusargs("eco1_checks=%h", eco1_checks));
  end

  function automatic bit [19:0] eco1_write_tile(int entry);
    return dut.u_arb.write_addrs[27*entry + 7 +: 20];
  endfunction

  function automatic bit [19:0] eco1_read_tile(int entry);
    return dut.u_arb.read_entries[35*entry + 15 +: 20];
  endfunction

  // Write entries in use that lie in the read queue head's tile
  function automatic bit [3:0] eco1_in_tile();
    bit [3:0] found;
    for (int i = 0; i < 4; i++)
      found[i] = dut.u_arb.write_used[i] && eco1_write_tile(i) == eco1_read_tile(dut.u_arb.read_head);
    return found;
  endfunction

  // Counts
  longint eco1_cycle = 0;
  int     eco1_settle_cycles = 0;      // head clear of every entry and not offered
  int     eco1_stuck_cycles = 0;       // head not offered, with no write taken or answered
  int     eco1_longest_hold = 0;
  int     eco1_hold_cycles = 0;
  int     eco1_held_reads = 0;
  int     eco1_four_waiting = 0;       // cycles with four writes waiting and a read pending

  // DR-22 case: a read of tile T pushed in the cycle after the last waiting write to T was taken.
  // Writes are taken, presented and answered in one order, so the take number names the response.
  int     eco1_takes = 0;
  int     eco1_responses = 0;
  longint eco1_response_cycle [int];
  longint eco1_take_cycle = -10;
  bit [19:0] eco1_take_tile;
  bit     eco1_take_cleared = 0;       // no other waiting write in that tile
  int     eco1_tracked_write [2];      // per read entry, -1 when not tracked
  bit [19:0] eco1_tracked_tile [2];
  int     eco1_due_write = -1;         // the popped tracked read's write, checked at its arvalid
  bit [19:0] eco1_due_tile;
  int     eco1_late_reads = 0;

  initial eco1_tracked_write = '{-1, -1};

  always @(negedge clk) begin
    bit [3:0] in_tile;
    bit       four_waiting;
    bit       head_valid;
    if (!dut.core_rst_n) begin
      eco1_settle_cycles = 0;
      eco1_stuck_cycles = 0;
      eco1_hold_cycles = 0;
      eco1_takes = 0;
      eco1_responses = 0;
      eco1_response_cycle.delete();
      eco1_take_cycle = -10;
      eco1_tracked_write = '{-1, -1};
      eco1_due_write = -1;
    end else begin
      eco1_cycle++;
      in_tile = eco1_in_tile();
      four_waiting = &(dut.u_arb.write_used & ~dut.u_arb.write_issued);
      head_valid = dut.u_arb.read_count != 2'd0;

      // A read is offered only with no entry in use in its tile
      if (eco1_checks[0] && dut.u_arb.read_offer && in_tile != 0)
        fail($sformatf("eco1: read of tile %05h offered while write entries %b in use lie in it",
                       eco1_read_tile(dut.u_arb.read_head), in_tile));

      // Four waiting writes put a write on offer
      if (four_waiting && head_valid) eco1_four_waiting++;
      if (eco1_checks[1] && four_waiting && !(dut.u_arb.issue_valid && dut.u_arb.issue_write))
        fail("eco1: four writes wait and no write is offered");

      // A held read goes within a few cycles once no entry is in its tile and fewer than four
      // writes wait, and a hold never lasts without writes being taken or answered
      eco1_settle_cycles = (head_valid && in_tile == 0 && !four_waiting && !dut.u_arb.read_offer) ?
                           eco1_settle_cycles + 1 : 0;
      if (eco1_checks[2] && eco1_settle_cycles > 16)
        fail($sformatf("eco1: read of tile %05h held %0d cycles with no entry in use in its tile",
                       eco1_read_tile(dut.u_arb.read_head), eco1_settle_cycles));
      eco1_stuck_cycles = (head_valid && !dut.u_arb.read_offer && !dut.u_arb.write_take &&
                           !dut.u_arb.write_response) ? eco1_stuck_cycles + 1 : 0;
      if (eco1_checks[3] && eco1_stuck_cycles > 300)
        fail($sformatf("eco1: read of tile %05h held %0d cycles with no write taken or answered",
                       eco1_read_tile(dut.u_arb.read_head), eco1_stuck_cycles));
      if (head_valid && in_tile != 0) begin
        if (eco1_hold_cycles == 0) eco1_held_reads++;
        eco1_hold_cycles++;
        if (eco1_hold_cycles > eco1_longest_hold) eco1_longest_hold = eco1_hold_cycles;
      end else begin
        eco1_hold_cycles = 0;
      end

      // The tracked read's arvalid, the cycle after the manager took it, follows its write's
      // response
      if (eco1_due_write >= 0) begin
        if (!m_axi_arvalid || m_axi_araddr[31:12] != eco1_due_tile)
          fail($sformatf("eco1: no arvalid for the held read of tile %05h", eco1_due_tile));
        if (eco1_checks[4] && !(eco1_response_cycle.exists(eco1_due_write) &&
                                eco1_response_cycle[eco1_due_write] < eco1_cycle))
          fail($sformatf("eco1: read of tile %05h presented before the response of write %0d to it",
                         eco1_due_tile, eco1_due_write));
        eco1_late_reads++;
        $display("bench: eco1: read of tile %05h presented %0d cycles after the response of write %0d",
                 eco1_due_tile, eco1_cycle - eco1_response_cycle[eco1_due_write], eco1_due_write);
        eco1_due_write = -1;
      end

      // Responses are counted in the cycle of the handshake
      if (m_axi_bvalid && m_axi_bready) begin
        eco1_response_cycle[eco1_responses] = eco1_cycle;
        eco1_responses++;
      end

      if (dut.u_arb.flush_reads) begin
        eco1_tracked_write = '{-1, -1};
      end else begin
        if (dut.u_arb.read_pop && eco1_tracked_write[dut.u_arb.read_head] >= 0) begin
          eco1_due_write = eco1_tracked_write[dut.u_arb.read_head];
          eco1_due_tile = eco1_tracked_tile[dut.u_arb.read_head];
          eco1_tracked_write[dut.u_arb.read_head] = -1;
        end
        if (dut.u_arb.read_push) begin
          eco1_tracked_write[dut.u_arb.read_tail] = -1;
          if (eco1_take_cycle == eco1_cycle - 1 && eco1_take_cleared &&
              dut.u_arb.rd_req_addr[25:6] == eco1_take_tile) begin
            eco1_tracked_write[dut.u_arb.read_tail] = eco1_takes - 1;
            eco1_tracked_tile[dut.u_arb.read_tail] = eco1_take_tile;
          end
        end
      end

      if (dut.u_arb.write_take) begin
        eco1_take_cycle = eco1_cycle;
        eco1_take_tile = eco1_write_tile(dut.u_arb.write_next);
        eco1_take_cleared = 1;
        for (int i = 0; i < 4; i++)
          if (i != dut.u_arb.write_next && dut.u_arb.write_used[i] && !dut.u_arb.write_issued[i] &&
              eco1_write_tile(i) == eco1_take_tile)
            eco1_take_cleared = 0;
        eco1_takes++;
      end
    end
  end

  final begin
    $display("bench: eco1: %0d reads held by their tile, longest %0d cycles", eco1_held_reads, eco1_longest_hold);
    $display("bench: eco1: cycles with four writes waiting and a read: %0d", eco1_four_waiting);
    $display("bench: eco1: reads of a tile pushed the cycle after its last waiting write was taken: %0d",
             eco1_late_reads);
    if (eco1_test == "inplace" && eco1_late_reads == 0)
      $display("BENCH FAIL eco1: reads pushed the cycle after the last waiting write of their tile: never seen");
    if (eco1_test == "inplace" && eco1_four_waiting == 0)
      $display("BENCH FAIL eco1: four writes waiting behind a read: never seen");
  end
