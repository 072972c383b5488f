  // ECO ONE, REGISTERED OFFER
  // The grade's metal-only revision sets the arbiter's offer a cycle ahead. These probes rebuild
  // ECO one's two flops beside it from the same registers and check in every cycle that the
  // revision takes the request that ECO one would take; the offers themselves may differ only
  // where neither can be taken. They also check the two facts that the derivation rests on: the
  // read queue is empty after a flush, and the manager takes no read two cycles running. Counts
  // of the derivation's cases show which of them a run reached. Bit 5 of +eco1_checks.
  bit eco1r_tile_hold = 0;             // ECO one's tile_hold
  bit eco1r_previous_head = 0;         // ECO one's previous_head
  bit eco1r_next_tile_hold = 0;
  bit eco1r_next_previous_head = 0;
  bit eco1r_flush_seen = 0;            // flush_reads high before the coming access edge
  bit eco1r_read_seen = 0;             // a read taken before the coming access edge
  bit eco1r_flushed = 0;               // an access edge took a flush
  bit eco1r_read_taken = 0;            // an access edge took a read

  int eco1r_offers_differ = 0;
  int eco1r_four_by_push = 0;
  int eco1r_four_with_take = 0;
  int eco1r_pop_last_release = 0;
  int eco1r_read_into_empty = 0;
  int eco1r_flush_in_use = 0;
  int eco1r_full_push = 0;

  always @(posedge dut.clk_access) begin
    eco1r_tile_hold = eco1r_next_tile_hold;
    eco1r_previous_head = eco1r_next_previous_head;
    eco1r_flushed = eco1r_flush_seen;
    eco1r_read_taken = eco1r_read_seen;
  end

  always @(negedge clk) begin
    bit [3:0] waiting;
    bit [3:0] tile_match;
    bit       any_used;
    bit       read_pending;
    bit       write_first;
    bit       offer;
    bit       read_take;
    bit       write_take;
    if (!dut.core_rst_n) begin
      eco1r_tile_hold = 0;
      eco1r_previous_head = 0;
      eco1r_next_tile_hold = 0;
      eco1r_next_previous_head = 0;
      eco1r_flush_seen = 0;
      eco1r_read_seen = 0;
      eco1r_flushed = 0;
      eco1r_read_taken = 0;
    end else begin
      waiting = dut.u_arb.write_used & ~dut.u_arb.write_issued;
      any_used = |dut.u_arb.write_used;
      read_pending = dut.u_arb.read_count != 2'd0;
      for (int i = 0; i < 4; i++)
        tile_match[i] = dut.u_arb.write_used[i] && eco1_write_tile(i) == eco1_read_tile(dut.u_arb.read_head);

      // ECO one's offer and the request it would take
      write_first = (&waiting) | eco1r_tile_hold | ((dut.u_arb.read_head != eco1r_previous_head) & any_used);
      offer = read_pending & ~write_first;
      read_take = offer & dut.u_axi.read_room;
      write_take = ~offer & (|waiting) & dut.u_axi.write_room;
      if (eco1_checks[5] && (read_take != dut.u_arb.read_pop || write_take != dut.u_arb.write_take))
        fail($sformatf("eco1 registered: takes read %b write %b where ECO one takes read %b write %b",
                       dut.u_arb.read_pop, dut.u_arb.write_take, read_take, write_take));
      if (offer != dut.u_arb.read_offer) eco1r_offers_differ++;
      if (eco1_checks[5] && eco1r_flushed && read_pending)
        fail("eco1 registered: read queue not empty after a flush");
      if (eco1_checks[5] && eco1r_read_taken && dut.u_arb.read_pop)
        fail("eco1 registered: reads taken two cycles running");

      // Cases of the derivation
      if ($countones(waiting) == 3 && dut.u_arb.write_push && !dut.u_arb.write_take) eco1r_four_by_push++;
      if ((&waiting) && dut.u_arb.write_take) eco1r_four_with_take++;
      if (dut.u_arb.read_pop && dut.u_arb.write_response && $countones(dut.u_arb.write_used) == 1 &&
          !dut.u_arb.write_push) eco1r_pop_last_release++;
      if (dut.u_arb.read_push && !read_pending && any_used) eco1r_read_into_empty++;
      if (dut.u_arb.flush_reads && any_used) eco1r_flush_in_use++;
      if (dut.u_arb.write_push && (&dut.u_arb.write_used)) eco1r_full_push++;

      // ECO one's flops at the coming access edge
      eco1r_next_tile_hold = (|tile_match) | dut.u_arb.write_push | (~read_pending & any_used);
      eco1r_next_previous_head = dut.u_arb.read_head;
      eco1r_flush_seen = dut.u_arb.flush_reads;
      eco1r_read_seen = dut.u_arb.read_pop;
    end
  end

  final begin
    $display("bench: eco1 registered: offers differing from ECO one's where nothing can be taken: %0d",
             eco1r_offers_differ);
    $display("bench: eco1 registered: cases: four waiting by a push %0d, four waiting with a take %0d, pop with the last entry released %0d, read into an empty queue with entries in use %0d, flush with entries in use %0d, push into a full queue %0d",
             eco1r_four_by_push, eco1r_four_with_take, eco1r_pop_last_release, eco1r_read_into_empty,
             eco1r_flush_in_use, eco1r_full_push);
  end
