`timescale 1ns/1ps

// AXI4 subordinate memory with stalls, latency, error responses and protocol checks.
module ssq_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import ssq_ref_pkg::*;

  ssq_mem_state state = new();
  longint ar_seen = 0;

  // QUEUES
  typedef struct {
    bit [31:0] address;
    longint due;
    int number;
    int epoch;
    bit loaded;
    int generation;                  // core resets before the burst was accepted
    logic [127:0] data [4];
  } read_t;

  typedef struct {
    bit [31:0] address;
    logic [127:0] data [2];
    longint due;
    int number;
    int generation;
  } write_t;

  read_t reads [$];
  bit [31:0] aw_queue [$];
  logic [128:0] w_queue [$];
  write_t responses [$];
  int read_beat;
  int writes_out;
  longint ar_new_cycle = -10;
  longint aw_new_cycle = -10;
  int aw_since_reset = 0;
  int w_since_reset = 0;
  bit in_reset = 0;

  // previous cycle, for the stability checks
  logic        last_arvalid, last_arready, last_awvalid, last_awready, last_wvalid, last_wready;
  logic [31:0] last_araddr, last_awaddr;
  logic [7:0]  last_arlen, last_awlen;
  logic [3:0]  last_arid, last_awid;
  logic [127:0] last_wdata;
  logic        last_wlast;

  function void commit(write_t w);
    state.commit(w.address, w.data[0], w.data[1]);
  endfunction

  // READ AFTER WRITE
  // A read burst presented while a write burst to the same 64 bytes waits for its response may
  // be served before that write lands, since AXI4 orders nothing between the channels.
  function void check_read_after_write(bit [31:0] address);
    bit overlap;
    overlap = awvalid && awaddr[31:6] == address[31:6];
    foreach (aw_queue[i]) if (aw_queue[i][31:6] == address[31:6]) overlap = 1;
    foreach (responses[i]) if (responses[i].address[31:6] == address[31:6]) overlap = 1;
    if (overlap) begin
      state.hazards++;
      state.protocol_error($sformatf("read burst at %08h presented before the response of a write to it", address));
    end
  endfunction

  initial begin
    read_beat = 0;
    writes_out = 0;
    {last_arvalid, last_arready, last_awvalid, last_awready, last_wvalid, last_wready} = '0;
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  // RESET CHECK
  // Every valid and ready output of the manager is low while the core is in reset.
  int reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n) reset_edges <= 0;
    else if (reset_edges < 1000) reset_edges <= reset_edges + 1;
    if (!rst_n && reset_edges >= 1) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0)
        state.protocol_error($sformatf("valid or ready not low in core reset (ar %b aw %b w %b r %b b %b)",
                                 arvalid, awvalid, wvalid, rready, bready));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // PORT RESET
      // A core reset resets the interconnect's port too, which discards whatever it still owes
      // or expects: read beats, the rest of a half-sent write burst and write responses. A
      // burst whose two beats were taken has reached memory and lands; only its response is lost.
      if (!in_reset) begin
        state.resets++;
        state.discarded_reads += reads.size();
        state.discarded_write_beats += w_queue.size();
        state.discarded_responses += responses.size();
        state.cut_write_known = w_queue.size() % 2 == 1 && aw_queue.size() > 0;
        if (state.cut_write_known) state.cut_write_address = aw_queue[0];
      end
      in_reset = 1;
      foreach (responses[i]) if (state.reads_first) commit(responses[i]);
      reads.delete();
      aw_queue.delete();
      w_queue.delete();
      responses.delete();
      read_beat = 0;
      writes_out = 0;
      aw_since_reset = 0;
      w_since_reset = 0;
      state.reads_open = 0;
      state.read_head = -1;
      state.write_half_sent = 0;
      state.responses_open = 0;
      state.core_ready = 0;
      {last_arvalid, last_arready, last_awvalid, last_awready, last_wvalid, last_wready} = '0;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      state.cycle++;
      in_reset = 0;

      // PROTOCOL CHECKS
      if ($isunknown({arvalid, awvalid, wvalid}))
        state.protocol_error("unknown valid out of reset");
      if (state.core_ready && (rready !== 1'b1 || bready !== 1'b1))
        state.protocol_error($sformatf("rready %b bready %b with HSTATUS.CORE_READY seen high", rready, bready));
      // The manager presents a new read burst at most every two cycles and a write burst every
      // three.
      if (arvalid && !(last_arvalid && !last_arready)) begin
        ar_seen = state.cycle;
        check_read_after_write(araddr);
        if (state.cycle - ar_new_cycle < 2) state.protocol_error("read bursts less than two cycles apart");
        ar_new_cycle = state.cycle;
      end
      if (awvalid && !(last_awvalid && !last_awready)) begin
        if (state.cycle - aw_new_cycle < 3) state.protocol_error("write bursts less than three cycles apart");
        aw_new_cycle = state.cycle;
      end
      if (arvalid) begin
        state.last_valid_cycle = state.cycle;
        if (arid != 0) state.protocol_error($sformatf("arid %0d", arid));
        if (arlen != 3) state.protocol_error($sformatf("arlen %0d", arlen));
        if (araddr[5:0] != 0) state.protocol_error($sformatf("araddr %08h not 64-byte aligned", araddr));
        if (araddr[11:0] > 12'hFC0) state.protocol_error($sformatf("read burst at %08h crosses 4 KB", araddr));
      end
      if (last_arvalid && !last_arready &&
          (!arvalid || araddr != last_araddr || arlen != last_arlen || arid != last_arid))
        state.protocol_error("read address changed or dropped before arready");
      if (awvalid) begin
        state.last_valid_cycle = state.cycle;
        if (awid != 0) state.protocol_error($sformatf("awid %0d", awid));
        if (awlen != 1) state.protocol_error($sformatf("awlen %0d", awlen));
        if (awaddr[4:0] != 0) state.protocol_error($sformatf("awaddr %08h not 32-byte aligned", awaddr));
        if (awaddr[11:0] > 12'hFE0) state.protocol_error($sformatf("write burst at %08h crosses 4 KB", awaddr));
      end
      if (last_awvalid && !last_awready &&
          (!awvalid || awaddr != last_awaddr || awlen != last_awlen || awid != last_awid))
        state.protocol_error("write address changed or dropped before awready");
      if (wvalid) begin
        state.last_valid_cycle = state.cycle;
        if ($isunknown(wlast)) state.protocol_error("unknown wlast");
        for (int k = 0; k < 8; k++)
          if (wdata[16*k + 12 +: 4] != 0) state.protocol_error($sformatf("write data pixel %0d has bits 15:12 set: %032h", k, wdata));
      end
      if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata || wlast != last_wlast))
        state.protocol_error("write data changed or dropped before wready");

      // Completions first, so a burst that ends at this edge no longer counts as outstanding.
      // READ DATA
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == 4) begin
          read_beat = 0;
          void'(reads.pop_front());
        end
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        write_t w;
        w = responses.pop_front();
        state.response_cycles.push_back(state.cycle);
        if (state.reads_first) commit(w);
        writes_out--;
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        read_t r;
        int recent;
        state.classify_read(araddr);
        r.address = araddr;
        r.epoch = state.epoch;
        r.due = state.cycle + state.rng.range(state.read_latency_min, state.read_latency_max);
        r.number = state.read_bursts;
        r.loaded = 0;
        r.generation = state.resets;
        reads.push_back(r);
        state.read_log.push_back(araddr);
        state.read_cycles.push_back(ar_seen);
        state.read_epoch.push_back(state.epoch);
        state.read_bursts++;
        recent = 0;
        foreach (reads[i]) if (reads[i].epoch == state.epoch) recent++;
        if (reads.size() > 8) state.protocol_error($sformatf("%0d read bursts outstanding", reads.size()));
        if (state.epoch_exact && recent > 4)
          state.protocol_error($sformatf("%0d read bursts outstanding since the last steer", recent));
      end

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        aw_since_reset++;
        aw_queue.push_back(awaddr);
        writes_out++;
        if (writes_out > 4) state.protocol_error($sformatf("%0d write bursts outstanding", writes_out));
      end
      if (wvalid && wready) begin
        w_queue.push_back({wlast, wdata});
        w_since_reset++;
        // The manager raises awvalid before the burst's data, so every beat has its address
        // taken or on the bus, and a beat without one continues a burst from before a core reset.
        if (w_since_reset > 2 * (aw_since_reset + (awvalid && !awready ? 1 : 0)))
          state.protocol_error($sformatf("write beat %0d since the core reset with no write address for it",
                                         w_since_reset));
      end
      while (aw_queue.size() > 0 && w_queue.size() >= 2) begin
        write_t w;
        logic [128:0] first;
        logic [128:0] second;
        first = w_queue.pop_front();
        second = w_queue.pop_front();
        if (first[128] || !second[128]) state.protocol_error("wlast not on the second beat of a burst");
        w.address = aw_queue.pop_front();
        w.data[0] = first[127:0];
        w.data[1] = second[127:0];
        w.due = state.cycle + state.rng.range(state.write_latency_min, state.write_latency_max);
        w.number = state.write_bursts;
        w.generation = state.resets;
        state.write_bursts++;
        state.write_log.push_back(w.address);
        state.write_data_log.push_back(w.data[0]);
        state.write_data_log.push_back(w.data[1]);
        if (!state.reads_first) commit(w);
        responses.push_back(w);
      end
      if (aw_queue.size() == 0 && w_queue.size() > 8) state.protocol_error("write data far ahead of its address");

      // NEXT OUTPUTS
      arready <= state.rng.chance(state.ar_ready_pct);
      awready <= state.rng.chance(state.aw_ready_pct);
      wready <= state.rng.chance(state.w_ready_pct) && !(state.w_half_stop && w_queue.size() % 2 == 1);

      if (!(rvalid && !rready)) begin
        if (reads.size() > 0 && reads[0].due <= state.cycle && state.rng.chance(state.r_valid_pct) &&
            !(reads[0].number == state.hold_burst && read_beat >= state.hold_beats && state.cycle < state.hold_until)) begin
          if (reads[0].generation != state.resets)
            state.protocol_error($sformatf("read data of burst %0d from before the core reset", reads[0].number));
          if (!reads[0].loaded) begin
            for (int b = 0; b < 4; b++) reads[0].data[b] = state.peek((reads[0].address >> 4) + b);
            reads[0].loaded = 1;
          end
          rvalid <= 1;
          rdata <= reads[0].data[read_beat];
          rlast <= state.rlast_noise ? state.rng.chance(50) : read_beat == 3;
          rresp <= (reads[0].number == state.rresp_error_burst && read_beat == 1) ? 2'b10 : 2'b00;
          rid <= (reads[0].number == state.rid_error_burst && read_beat == 2) ? 4'd1 : 4'd0;
        end else begin
          rvalid <= 0;
          rlast <= 0;
          rresp <= 0;
          rid <= 0;
        end
      end

      if (!(bvalid && !bready)) begin
        if (responses.size() > 0 && responses[0].due <= state.cycle && state.rng.chance(state.b_valid_pct)) begin
          if (responses[0].generation != state.resets)
            state.protocol_error($sformatf("write response of burst %0d from before the core reset", responses[0].number));
          bvalid <= 1;
          bresp <= responses[0].number == state.bresp_error_burst ? 2'b10 : 2'b00;
          bid <= responses[0].number == state.bid_error_burst ? 4'd2 : 4'd0;
        end else begin
          bvalid <= 0;
          bresp <= 0;
          bid <= 0;
        end
      end

      state.reads_open = reads.size();
      state.read_head = reads.size() > 0 ? reads[0].number : -1;
      state.read_beats_sent = read_beat;
      state.write_half_sent = w_queue.size() % 2 == 1;
      state.responses_open = responses.size();

      last_arvalid = arvalid;
      last_arready = arready;
      last_araddr = araddr;
      last_arlen = arlen;
      last_arid = arid;
      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr = awaddr;
      last_awlen = awlen;
      last_awid = awid;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
      last_wlast = wlast;
    end
  end

endmodule
