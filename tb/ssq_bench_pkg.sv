`timescale 1ns/1ps

package ssq_bench_pkg;
  import ssq_ref_pkg::*;

  // MEMORY REGIONS
  localparam bit [31:0] IN_A  = 32'h0010_0000;
  localparam bit [31:0] IN_B  = 32'h0012_0000;
  localparam bit [31:0] IN_C  = 32'h0014_0000;
  localparam bit [31:0] IN_D  = 32'h0016_0000;
  localparam bit [31:0] OUT_A = 32'h0020_0000;
  localparam bit [31:0] OUT_B = 32'h0022_0000;
  localparam bit [31:0] OUT_C = 32'h0024_0000;
  localparam bit [31:0] OUT_D = 32'h0026_0000;

  typedef struct {
    bit [15:0] address;
    bit write;
    bit [31:0] data;
    bit [2:0] size;
    bit [1:0] trans;
    bit sel;
  } ahb_op_t;

  typedef struct {
    bit [31:0] data;
    bit error;
    int waits;
  } ahb_result_t;

  typedef struct {
    int cycles;
    int bundles;
    int steers;
    int recovery;
    real start_ns;
    real end_ns;
    longint start_cycle;
    longint end_cycle;
  } stream_t;

  // The core takes a register request about 50 to 58 ns after the transfer starts. The fabric
  // reset sweeps cover that, from three core cycles before to two after.
  localparam int FABRIC_SWEEP_FROM_NS = 25;
  localparam int FABRIC_SWEEP_NS = 50;

  // TESTS
  // The bench drives the ports through a virtual interface, so each step below compiles once
  // however often the tests call it.
  class ssq_bench;
    virtual ssq_bench_if bus;
    ssq_mem_state memory;
    ssq_ref_model model;
    ssq_rng rng;
    string test;
    int seed;
    int lanes;
    bit failed = 0;
    int ahb_writes = 0;            // core writes since the last core reset, for the parity cases
    ssq_ahb_timing timing;         // the port's response timing, checked by the bench top
    int answers_after_reset = 0;   // core answers taken by the fabric after rst_n fell, counted by the probes

    function new(virtual ssq_bench_if bus, ssq_mem_state memory, string test, int seed);
      this.bus = bus;
      this.memory = memory;
      this.test = test;
      this.seed = seed;
      model = new();
      rng = new(seed);
      memory.rng = new(seed + 1000);
    endfunction

    function void fail(string reason);
      if (!failed) $display("BENCH FAIL %s (at %0d ns)", reason, $time);
      failed = 1;
      $finish;
    endfunction

    // AHB-LITE MANAGER
    function ahb_op_t op(bit [15:0] address, bit write, bit [31:0] data = 0,
                         bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10, bit sel = 1);
      ahb_op_t o;
      o.address = address;
      o.write = write;
      o.data = data;
      o.size = size;
      o.trans = trans;
      o.sel = sel;
      return o;
    endfunction

    // Runs transfers back to back: each address phase overlaps the data phase before it. Inputs
    // change just after an edge, so no simulator can see them at the edge itself.
    task ahb_run(input ahb_op_t ops [$], output ahb_result_t results [$]);
      int current;
      ahb_result_t r;
      bit seen_error_first;
      bit seen_reset;
      bit last_ready;
      bit last_resp;
      results = {};
      current = -1;
      #0.1;
      for (int k = 0; k <= ops.size(); k++) begin
        if (k < ops.size()) begin
          bus.hsel = ops[k].sel;
          bus.haddr = ops[k].address;
          bus.htrans = ops[k].trans;
          bus.hwrite = ops[k].write;
          bus.hsize = ops[k].size;
        end else begin
          bus.hsel = 0;
          bus.htrans = 2'b00;
          bus.hwrite = 0;
        end
        if (current >= 0) bus.hwdata = ops[current].write ? ops[current].data : 32'h5A5A_A5A5;

        r.waits = 0;
        r.error = 0;
        r.data = 0;
        seen_error_first = 0;
        seen_reset = 0;
        last_ready = 1;
        last_resp = 0;
        forever begin
          @(posedge bus.hclk);
          if (!bus.hresetn) seen_reset = 1;
          if ((bus.hreadyout & ~bus.hold) === 1'b1) break;
          if (current < 0 && !bus.hold) fail("hreadyout low with no transfer in its data phase");
          if (current >= 0) begin
            r.waits++;
            if (bus.hresp === 1'b1) seen_error_first = 1;
            else if (seen_error_first) fail("hresp fell before the second cycle of an ERROR response");
          end
          last_ready = 0;
          last_resp = bus.hresp;
          if (r.waits > 2000) fail($sformatf("AHB transfer to %04h never completes", ops[current].address));
        end
        if (current >= 0) begin
          r.data = bus.hrdata;
          r.error = bus.hresp;
          if (!seen_reset) begin
            if ($isunknown(bus.hresp)) fail("unknown hresp");
            if (r.error && !(last_ready == 0 && last_resp == 1))
              fail($sformatf("ERROR to %04h not given as a two-cycle response", ops[current].address));
            if (!r.error && seen_error_first) fail("OKAY after hresp was raised");
          end
          results.push_back(r);
        end
        if (k < ops.size()) current = k;
        #1.0;
      end
    endtask

    task ahb_single(input ahb_op_t o, output ahb_result_t r);
      ahb_op_t ops [$];
      ahb_result_t results [$];
      ops.push_back(o);
      ahb_run(ops, results);
      r = results[0];
    endtask

    task reg_write(input bit [15:0] address, input bit [31:0] data);
      ahb_result_t r;
      ahb_single(op(address, 1, data), r);
      if (r.error) fail($sformatf("write %04h = %08h got ERROR", address, data));
      if (r.waits > 40) fail($sformatf("write %04h took %0d wait states", address, r.waits));
      model.write_register(address, data);
      ahb_writes++;
    endtask

    task reg_read(input bit [15:0] address, output bit [31:0] data);
      ahb_result_t r;
      ahb_single(op(address, 0), r);
      if (r.error) fail($sformatf("read %04h got ERROR", address));
      if (r.waits > 40) fail($sformatf("read %04h took %0d wait states", address, r.waits));
      if ($isunknown(bus.hrdata)) fail($sformatf("read %04h returned unknown bits", address));
      data = r.data;
    endtask

    task reg_expect(input bit [15:0] address, input bit [31:0] expected,
                    input bit [31:0] care = 32'hFFFF_FFFF);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & care) != (expected & care))
        fail($sformatf("read %04h = %08h, expected %08h (mask %08h)", address, data, expected, care));
    endtask

    task expect_error(input bit [15:0] address, input bit write, input bit [31:0] data = 0,
                      input bit [2:0] size = 3'd2);
      ahb_result_t r;
      ahb_single(op(address, write, data, size), r);
      if (!r.error) fail($sformatf("%s %04h size %0d got OKAY, expected ERROR", write ? "write" : "read", address, size));
    endtask

    // Expected read-back of every read-write register that the model shadows
    task check_registers(input bit all_descriptors);
      reg_expect(REG_CTRL, model.ctrl);
      for (int n = 0; n < 4; n++) begin
        if (!all_descriptors && n != 0 && n != 3) continue;
        for (int w = 0; w < ACC_WORDS; w++)
          reg_expect(acc_address(n, w), model.acc_reg[n][w]);
        for (int w = 0; w < EXE_WORDS; w++)
          reg_expect(exe_address(n, w), model.exe_reg[n][w]);
      end
    endtask

    task wait_core_ready(input int limit);
      ahb_op_t ops [$];
      ahb_result_t results [$];
      int polls;
      polls = 0;
      forever begin
        ops = {op(REG_HSTATUS, 0)};
        ahb_run(ops, results);
        if (results[0].error || results[0].waits != 0) fail("HSTATUS not answered OKAY without wait states");
        if (results[0].data[0]) break;
        polls++;
        if (polls > limit) fail("HSTATUS.CORE_READY never rises");
      end
      memory.core_ready = 1;
    endtask

    // BRING-UP
    task bring_up();
      bit [31:0] id;
      bus.rst_n = 0;
      bus.hresetn = 0;
      repeat (4) @(posedge bus.hclk);
      #1.0;
      bus.hresetn = 1;
      #3.7;
      bus.rst_n = 1;
      wait_core_ready(40);
      reg_read(REG_ID, id);
      if (id[31:16] != 16'h5351 || id[15:8] != 8'h01 || id[7:0] < 12 || id[7:0] > 16)
        fail($sformatf("ID reads %08h", id));
      lanes = id[7:0];
      model.lanes = lanes;
      model.reset_registers();
      ahb_writes = 0;
      $display("bench: LANES %0d, test %s, seed %0d", lanes, test, seed);
      $display("FIGURE lanes %0d", lanes);
    endtask

    // PROGRAMMING
    function void check_steps(acc_spec_t s, string what);
      int step;
      for (int l = 0; l < 4; l++) begin
        step = incremental(s.fetch_count, s.fetch_stride, l);
        if (step < -32768 || step > 32767) fail($sformatf("%s: fetch step %0d does not fit", what, l));
        step = incremental(s.drain_count, s.drain_stride, l);
        if (step < -32768 || step > 32767) fail($sformatf("%s: drain step %0d does not fit", what, l));
      end
    endfunction

    task write_acc(input int n, input acc_spec_t s);
      bit [31:0] words [ACC_WORDS];
      check_steps(s, $sformatf("access descriptor %0d", n));
      acc_words(s, words);
      for (int w = 0; w < ACC_WORDS; w++)
        if ((words[w] & acc_mask(w)) != model.acc_reg[n][w]) reg_write(acc_address(n, w), words[w]);
    endtask

    task write_exe(input int n, input exe_spec_t s);
      bit [31:0] words [EXE_WORDS];
      exe_words(s, words);
      for (int w = 0; w < EXE_WORDS; w++)
        if ((words[w] & exe_mask(w)) != model.exe_reg[n][w]) reg_write(exe_address(n, w), words[w]);
    endtask

    task write_vector(input int vector, input bit [7:0] c [16]);
      bit [31:0] word;
      for (int k = 0; k < 4; k++) begin
        word = {c[4*k + 3], c[4*k + 2], c[4*k + 1], c[4*k]};
        if (!model.coef_known[vector][k] || model.read_register(coef_address(vector, k)) != word)
          reg_write(coef_address(vector, k), word);
      end
    endtask

    function bit [31:0] ctrl_word(int acc_first, int exe_first, bit irq_done, bit irq_error);
      return {22'b0, irq_error, irq_done, 2'b0, 2'(exe_first), 2'b0, 2'(acc_first)};
    endfunction

    function void poke_pixel(bit [31:0] byte_address, int value);
      logic [127:0] data;
      int unsigned beat;
      beat = byte_address >> 4;
      data = memory.peek(beat);
      data[16 * byte_address[3:1] +: 16] = 16'(value);
      memory.poke(beat, data);
    endfunction

    function void fill_pixels(bit [31:0] byte_address, int count, int low, int high);
      for (int i = 0; i < count; i++) poke_pixel(byte_address + 2 * i, rng.range(low, high));
    endfunction

    function void set_memory(int ar_pct, int aw_pct, int w_pct, int r_pct, int b_pct,
                             int read_min, int read_max, int write_min, int write_max,
                                       bit reads_first);
      memory.ar_ready_pct = ar_pct;
      memory.aw_ready_pct = aw_pct;
      memory.w_ready_pct = w_pct;
      memory.r_valid_pct = r_pct;
      memory.b_valid_pct = b_pct;
      memory.read_latency_min = read_min;
      memory.read_latency_max = read_max;
      memory.write_latency_min = write_min;
      memory.write_latency_max = write_max;
      memory.reads_first = reads_first;
      memory.rresp_error_burst = -1;
      memory.rid_error_burst = -1;
      memory.bresp_error_burst = -1;
      memory.bid_error_burst = -1;
      memory.hold_burst = -1;
      memory.hold_beats = 0;
      memory.w_half_stop = 0;
      memory.rlast_noise = 0;
    endfunction

    // STREAM
    // Runs the model on the current registers and memory. The bench gives up on a case that the
    // model finds outside the descriptor rules, because its outcome is not defined.
    function void predict(string name);
      model.image = memory.store;
      model.unknown.delete();
      model.run();
      if (model.errors.size() > 0) fail({name, ": case breaks a rule: ", model.errors[0]});
    endfunction

    task start_stream(input string name, input int acc_first, input int exe_first,
                      input bit irq_done, input bit irq_error, output stream_t s);
      bit [31:0] control;
      control = ctrl_word(acc_first, exe_first, irq_done, irq_error);
      if (model.ctrl != control) reg_write(REG_CTRL, control);
      predict(name);
      memory.clear_logs();
      expect_epochs();
      s.start_ns = $realtime;
      s.start_cycle = memory.cycle;
      reg_write(REG_START, 32'h1);
    endtask

    // The memory tells each steer's restarted fetch by its first address, unless an earlier read
    // of the stream may have used that address.
    function void expect_epochs();
      bit earlier [bit [31:0]];
      int read;
      int dropped;
      memory.epoch_first = model.steer_first;
      read = 0;
      dropped = 0;
      foreach (model.steer_first[k]) begin
        for (; read < model.steer_reads[k]; read++) earlier[model.fetch_log[read]] = 1;
        for (; dropped < model.steer_abandoned[k]; dropped++) earlier[model.abandoned[dropped]] = 1;
        if (earlier.exists(model.steer_first[k])) memory.epoch_exact = 0;
      end
    endfunction

    task wait_stream(input string name, input bit use_irq, inout stream_t s);
      bit [31:0] status;
      longint limit;
      longint polls;
      limit = 20000 + 4 * longint'(model.bundles) + 40 * longint'(model.fetch_log.size() + model.drain_log.size());
      polls = 0;
      if (use_irq) begin
        while (bus.irq !== 1'b1) begin
          @(posedge bus.hclk);
          polls++;
          if (polls > limit) fail({name, ": irq never rises"});
        end
      end else begin
        forever begin
          reg_read(REG_STATUS, status);
          if (!status[0]) break;
          polls += 10;
          if (polls > limit) fail({name, ": BUSY never falls"});
        end
      end
      s.end_ns = $realtime;
      s.end_cycle = memory.cycle;
    endtask

    task finish_stream(input string name, input bit axi_error, inout stream_t s);
      bit [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[2:0] != {axi_error, 2'b10})
        fail($sformatf("%s: STATUS %08h after the stream, expected DONE and AXI_ERR %0d", name, status, axi_error));
      reg_read(REG_CYCLES, status);
      s.cycles = status;
      reg_read(REG_BUNDLES, status);
      s.bundles = status;
      reg_read(REG_STEERS, status);
      s.steers = status;
      reg_read(REG_RECOVERY, status);
      s.recovery = status;
      if (s.bundles != model.bundles) fail($sformatf("%s: BUNDLES %0d, model %0d", name, s.bundles, model.bundles));
      if (s.steers != model.steers) fail($sformatf("%s: STEERS %0d, model %0d", name, s.steers, model.steers));
      if (s.cycles < s.bundles + model.preloads)
        fail($sformatf("%s: CYCLES %0d below BUNDLES %0d and %0d preload cycles", name, s.cycles, s.bundles, model.preloads));
      if (s.cycles > s.end_cycle - s.start_cycle)
        fail($sformatf("%s: CYCLES %0d, but the stream fits in %0d cycles", name, s.cycles, s.end_cycle - s.start_cycle));
      if (memory.read_cycles.size() > 0 && memory.response_cycles.size() > 0 &&
          s.cycles < memory.response_cycles[$] - memory.read_cycles[0])
        fail($sformatf("%s: CYCLES %0d, but the AXI traffic took %0d cycles", name, s.cycles,
                       memory.response_cycles[$] - memory.read_cycles[0]));
      if (model.steers == 0 && s.recovery != 0) fail($sformatf("%s: RECOVERY %0d with no steer", name, s.recovery));
      check_writes(name);
      check_image(name);
      check_restarts(name, s);
      check_fetches(name);
      $display("bench: %s: %0d bundles in %0d cycles (%0.1f%%), %0d steers, recovery %0d, %0d reads, %0d writes%s",
               name, s.bundles, s.cycles, 100.0 * s.bundles / s.cycles, s.steers, s.recovery,
               memory.read_bursts, memory.write_bursts, memory.epoch_exact ? "" : ", reads not told apart by steer");
    endtask

    task clear_done(input bit irq_expected);
      int edges;
      reg_write(REG_STATUS, 32'h6);
      reg_expect(REG_STATUS, 32'h0, 32'h7);
      edges = 0;
      while (bus.irq !== 1'b0) begin
        @(posedge bus.hclk);
        edges++;
        if (edges > 8) fail("irq stays high after DONE and AXI_ERR are cleared");
      end
      if (!irq_expected && edges != 0) fail("irq was high without a cause");
    endtask

    task run_stream(input string name, input int acc_first, input int exe_first, output stream_t s);
      start_stream(name, acc_first, exe_first, 1, 0, s);
      wait_stream(name, 1, s);
      finish_stream(name, 0, s);
      clear_done(1);
    endtask

    // A case built to make a race happen shows that it did, where the probes can see it
    function void require_hits(string what, int count);
      if (!bus.probes) return;
      $display("bench: %s: %0d", what, count);
      if (count == 0) fail({what, ": never seen"});
    endfunction

    // CHECKS AGAINST THE MODEL
    function void judge(string name, string what, int differences);
      if (differences == 0) return;
      foreach (model.report[i]) $display("bench: %s: %s", name, model.report[i]);
      fail($sformatf("%s: %s differ from the model in %0d places", name, what, differences));
    endfunction

    function void check_writes(string name);
      judge(name, "write bursts", model.compare_writes(memory.write_log, memory.write_data_log));
    endfunction

    function void check_image(string name);
      judge(name, "memory image", model.compare_image(memory.store));
    endfunction

    // After an in-place steer the restarted fetch waits for the response of every write posted
    // before it, and with arready high follows the later of that response and the steer within
    // six cycles. RECOVERY dates the last steer.
    function void check_restarts(string name, stream_t s);
      int first;
      int write;
      longint read_cycle;
      longint posted;
      longint ready;
      if (!memory.epoch_exact || model.steers == 0) return;
      foreach (model.steer_first[k]) begin
        first = -1;
        foreach (memory.read_epoch[j]) begin
          if (memory.read_epoch[j] > k) begin
            first = j;
            break;
          end
        end
        if (first < 0) fail($sformatf("%s: no restarted fetch after steer %0d", name, k));
        read_cycle = memory.read_cycles[first];
        posted = -1;
        if (k == model.steers - 1 && memory.read_epoch[first] == model.steers) begin
          if (s.recovery < 1) fail($sformatf("%s: RECOVERY %0d after a steer", name, s.recovery));
          posted = read_cycle - s.recovery;
        end
        if (!model.steer_in_place[k] || model.steer_writes[k] == 0) begin
          if (posted >= 0 && memory.ar_ready_pct == 100 && s.recovery > 6)
            fail($sformatf("%s: RECOVERY %0d with no write to drain, limit 6", name, s.recovery));
          continue;
        end
        write = model.steer_writes[k] - 1;
        if (write >= memory.response_cycles.size() || read_cycle <= memory.response_cycles[write])
          fail($sformatf("%s: restarted read %0d at cycle %0d before the response of write %0d", name, first,
                         read_cycle, write));
        ready = memory.response_cycles[write];
        if (posted > ready) ready = posted;
        if (memory.ar_ready_pct == 100 && (posted >= 0 || model.steer_after_tile[k]) && read_cycle - ready > 6)
          fail($sformatf("%s: restarted read %0d cycles after the last write response and the steer, limit 6",
                         name, read_cycle - ready));
        $display("bench: %s: in-place restart %0d cycles after the last write response", name,
                 read_cycle - memory.response_cycles[write]);
      end
    endfunction

    // Each epoch reads the model's bursts in order. Before a steer the engine may have read up to
    // two tiles further, which the steer drops.
    function void check_fetches(string name);
      int read;
      int model_read;
      int model_end;
      int dropped;
      int dropped_end;
      model.report = {};
      if (!memory.epoch_exact) return;
      read = 0;
      model_read = 0;
      dropped = 0;
      for (int e = 0; e <= model.steers; e++) begin
        model_end = (e < model.steers) ? model.steer_reads[e] : model.fetch_log.size();
        dropped_end = (e < model.steers) ? model.steer_abandoned[e] : dropped;
        for (; read < memory.read_log.size() && memory.read_epoch[read] == e; read++) begin
          if (model_read < model_end) begin
            if (memory.read_log[read] != model.fetch_log[model_read])
              model.note($sformatf("read burst %0d at %08h, model %08h", read, memory.read_log[read],
                                   model.fetch_log[model_read]));
            model_read++;
          end else if (dropped < dropped_end) begin
            if (memory.read_log[read] != model.abandoned[dropped])
              model.note($sformatf("read burst %0d at %08h ahead of steer %0d, model %08h", read,
                                   memory.read_log[read], e, model.abandoned[dropped]));
            dropped++;
          end else begin
            model.note($sformatf("read burst %0d at %08h beyond the model's fetch", read, memory.read_log[read]));
          end
        end
        if (model_read < model_end)
          model.note($sformatf("%0d read bursts missing before steer %0d", model_end - model_read, e));
        model_read = model_end;
        dropped = dropped_end;
      end
      if (read < memory.read_log.size()) model.note($sformatf("read burst %0d after the last epoch", read));
      judge(name, "read bursts", model.report.size());
    endfunction

    task expect_quiet(input string name, input real ns);
      longint start_cycle;
      start_cycle = memory.last_valid_cycle;
      #(ns);
      if (memory.last_valid_cycle != start_cycle) fail({name, ": AXI traffic with no stream started"});
    endtask

    // COEFFICIENT SETS
    // 5x5 binomial kernel (sum 256), nudged per lane so that lanes differ
    function void binomial_vector(int tap, int variant, output bit [7:0] c [16]);
      int weight [5] = '{1, 4, 6, 4, 1};
      int value;
      for (int i = 0; i < 16; i++) begin
        value = weight[tap / 5] * weight[tap % 5] + ((i + tap + variant) % 5) - 2;
        c[i] = 8'(value);
      end
    endfunction

    task write_binomial_set(input int vector_base, input int variant);
      bit [7:0] c [16];
      for (int tap = 0; tap < 25; tap++) begin
        binomial_vector(tap, variant, c);
        write_vector(vector_base + tap, c);
      end
    endtask

    task write_random_vectors(input int first, input int count, input int low, input int high);
      bit [7:0] c [16];
      for (int v = first; v < first + count; v++) begin
        foreach (c[i]) c[i] = 8'(rng.range(low, high));
        write_vector(v & 255, c);
      end
    endtask

    // WORKLOAD
    // 5x5 filter over a 256 x 64 stripe of 12-bit pixels, rows 512 bytes apart. At 16 lanes an
    // input tile is 8 rows (64 bursts of 64 bytes, one whole slot) stepping 4 rows, and a result
    // tile is 4 rows of 16 groups (64 bursts of 32 bytes), 15 tiles in all:
    //   FETCH_COUNT 0x000E0707, FETCH_STEP 64, 512 - 7*64 = 64, 2048 - 7*64 - 7*512 = -1984, 0
    //   DRAIN_COUNT 0x000E030F, DRAIN_STEP 32, 512 - 15*32 = 32, 2048 - 15*32 - 3*512 = 32, 0
    //   COUNT 0x030F0404 (dx, dy, group, row)
    //   IN_STEP 1, 256 - 4 = 252, 16 - 4 - 4*256 = -1012, 256 - 4 - 1024 - 15*16 = -1012
    //   COEF_STEP 1, 5 - 4 = 1, -24, -24; RES_STEP 0, 0, 2, 32 - 15*2 = 2
    // With fewer lanes a row takes more groups and a result slot holds at most 64 of them, so
    // a result tile holds 3 rows (17 to 20 groups a row) or 2 (21 or 22), and the input tile
    // 4 rows more.
    task setup_workload(input int n, input int vector_base, input bit [31:0] in_address,
                        input bit [31:0] out_address);
      acc_spec_t a;
      exe_spec_t e;
      int groups;
      int rows;
      int tiles;
      groups = (256 + lanes - 1) / lanes;
      rows = 4;
      while (rows * groups > 64 || 60 % rows != 0) rows--;
      tiles = 60 / rows;

      a = acc_blank();
      a.fetch_base = in_address;
      a.fetch_count = '{7, rows + 3, tiles - 1, 0};
      a.fetch_stride = '{64, 512, rows * 512, 0};
      a.drain_base = out_address;
      a.drain_count = '{groups - 1, rows - 1, tiles - 1, 0};
      a.drain_stride = '{32, groups * 32, rows * groups * 32, 0};
      write_acc(n, a);

      e = exe_blank();
      e.count = '{4, 4, groups - 1, rows - 1};
      e.in_stride = '{1, 256, lanes, 256};
      e.coef_base = vector_base;
      e.coef_stride = '{1, 5, 0, 0};
      e.res_stride = '{0, 0, 2, 2 * groups};
      e.shift = 8;
      e.tiles = tiles - 1;
      write_exe(n, e);
    endtask

    task test_workload();
      stream_t s;
      real pct;
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);
      setup_workload(0, 32, IN_A, OUT_A);
      write_binomial_set(32, 0);
      start_stream("workload", 0, 0, 1, 0, s);
      wait_stream("workload", 1, s);
      finish_stream("workload", 0, s);
      clear_done(1);
      pct = 100.0 * s.bundles / s.cycles;
      $display("FIGURE workload_start_ns %0d", longint'(s.start_ns));
      $display("FIGURE workload_end_ns %0d", longint'(s.end_ns));
      $display("FIGURE cycles %0d", s.cycles);
      $display("FIGURE issue_pct %0.2f", pct);
      if (pct < 90.0) fail($sformatf("workload issue %0.2f%% is below 90%%", pct));
    endtask

    // IDLE
    task test_idle();
      real start_ns;
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);
      setup_workload(0, 32, IN_A, OUT_A);
      write_binomial_set(32, 0);
      reg_write(REG_CTRL, ctrl_word(0, 0, 1, 1));
      repeat (20) @(posedge bus.hclk);
      start_ns = $realtime;
      $display("FIGURE idle_start_ns %0d", longint'(start_ns));
      expect_quiet("idle", 20000.0);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      if (bus.irq !== 1'b0) fail("irq high while idle");
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_BUNDLES, 32'h0);
    endtask

    // BRANCH
    // Branch stream geometry: groups of 16 columns on rows of 128 pixels, 2 rows of 7 groups a tile,
    // with a 5x5 filter, so a tile reads pixels 0 to 755 of a 1,024-pixel (32-burst) tile.
    function exe_spec_t branch_geometry(int vector_base, int shift);
      exe_spec_t e;
      e = exe_blank();
      e.count = '{4, 4, 6, 1};
      e.in_stride = '{1, 128, 16, 128};
      e.coef_base = vector_base;
      e.coef_stride = '{1, 5, 0, 0};
      e.res_stride = '{0, 0, 2, 14};
      e.shift = shift;
      return e;
    endfunction

    function acc_spec_t tile_run(bit [31:0] in_address, int bursts, int tiles, bit [31:0] out_address,
                                 int drains);
      acc_spec_t a;
      a = acc_blank();
      a.fetch_base = in_address;
      a.fetch_count = '{bursts - 1, 0, tiles - 1, 0};
      a.fetch_stride = '{64, 0, bursts * 64, 0};
      a.drain_base = out_address;
      a.drain_count = '{drains - 1, 0, tiles - 1, 0};
      a.drain_stride = '{32, 0, drains * 32, 0};
      return a;
    endfunction

    task test_branch();
      stream_t s;
      exe_spec_t e;
      bit [7:0] c [16];
      longint steer_cycle;
      longint base;
      int races;
      int refills;
      int draining;

      races = bus.token_races;
      refills = bus.refills;
      draining = bus.steers_tile_draining;

      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);

      // Lane 0 sees minus the pixel under tap 0 and nothing else, so its accumulator is negative
      // exactly where that pixel is not zero. Only group 11 of tile 0 has one.
      for (int tap = 0; tap < 25; tap++) begin
        foreach (c[i]) c[i] = 8'(rng.range(0, 20));
        c[0] = (tap == 0) ? 8'hFF : 8'h00;
        write_vector(100 + tap, c);
      end
      for (int t = 0; t < 4; t++)
        for (int r = 0; r < 2; r++)
          for (int g = 0; g < 7; g++)
            poke_pixel(IN_A + t * 2048 + 2 * (r * 128 + g * 16), (t == 0 && r == 1 && g == 4) ? 777 : 0);

      // descriptor 0 branches to 1, which fetches from IN_B and drains to OUT_B
      e = branch_geometry(100, 6);
      e.tiles = 3;
      e.br_cond = 2;
      e.br_level = 1;
      e.br_exe = 1;
      e.steer_acc = 1;
      write_exe(0, e);
      write_acc(0, tile_run(IN_A, 32, 4, OUT_A, 14));

      e = exe_blank();
      e.count = '{2, 2, 4, 0};
      e.in_stride = '{1, 128, 16, 0};
      e.coef_base = 130;
      e.coef_stride = '{1, 3, 0, 0};
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 6;
      e.tiles = 1;
      write_exe(1, e);
      write_acc(1, tile_run(IN_B, 32, 2, OUT_B, 14));
      write_random_vectors(130, 9, 0, 25);

      // The branch comes about 300 bundles into tile 0, after tile 1 has been fetched, so the
      // steer finds in_ready full, no write in flight and arready high.
      start_stream("branch in_ready full", 0, 0, 1, 0, s);
      wait_stream("branch in_ready full", 1, s);
      finish_stream("branch in_ready full", 0, s);
      clear_done(1);
      if (model.steers != 1 || model.bundles != 12 * 25 + 2 * 45) fail("branch case did not branch where intended");
      if (s.recovery < 1 || s.recovery > 6) fail($sformatf("RECOVERY %0d, expected 1 to 6", s.recovery));
      $display("FIGURE recovery_cycles %0d", s.recovery);
      if (memory.read_bursts != 4 * 32)
        fail($sformatf("branch: %0d read bursts, expected tiles 0 and 1 before the steer and 2 after",
                       memory.read_bursts));
      for (int j = 0; j < 64; j++)
        if (memory.read_log[64 + j] != IN_B + 64 * j) fail($sformatf("branch: restarted read %0d at %08h", j, memory.read_log[64 + j]));

      // Recovery window for power, from the steer to the request of the restarted tile's last
      // burst, all of which the lanes spend waiting for data. Cycles count from the stream's start.
      begin
        real period_ns;
        period_ns = 7.299;
        void'($value$plusargs("period_ns=%f", period_ns));
        $display("FIGURE recovery_start_ns %0d",
                 longint'(s.start_ns + (memory.read_cycles[64] - s.recovery - s.start_cycle) * period_ns));
        $display("FIGURE recovery_end_ns %0d", longint'(s.start_ns + (memory.read_cycles[95] - s.start_cycle) * period_ns));
      end

      // Second case: saturation branch at level 2 in tile 2, while tiles 0 and 1 drain, with stalls.
      set_memory(70, 60, 60, 80, 70, 2, 12, 2, 12, 0);
      for (int tap = 0; tap < 25; tap++) begin
        foreach (c[i]) c[i] = 8'(rng.range(0, 12));
        c[5] = 8'd127;
        write_vector(160 + tap, c);
      end
      fill_pixels(IN_C, 4 * 1024, 0, 1000);
      for (int dy = 0; dy < 5; dy++)
        for (int dx = 0; dx < 5; dx++)
          poke_pixel(IN_C + 2 * 2048 + 2 * (dy * 128 + 3 * 16 + dx + 5), 4095);
      e = branch_geometry(160, 9);
      e.tiles = 3;
      e.br_cond = 1;
      e.br_level = 2;
      e.br_exe = 3;
      e.steer_acc = 3;
      write_exe(2, e);
      write_acc(2, tile_run(IN_C, 32, 4, OUT_C, 14));

      e = exe_blank();
      e.count = '{2, 2, 6, 1};
      e.in_stride = '{1, 128, 16, 128};
      e.coef_base = 200;
      e.coef_stride = '{1, 3, 0, 0};
      e.res_stride = '{0, 0, 2, 14};
      e.shift = 6;
      e.tiles = 1;
      e.br_cond = 2;
      e.br_level = 0;
      write_exe(3, e);
      write_acc(3, tile_run(IN_D, 32, 2, OUT_D, 16));
      write_random_vectors(200, 9, 0, 25);

      start_stream("branch on saturation", 2, 2, 1, 0, s);
      wait_stream("branch on saturation", 1, s);
      finish_stream("branch on saturation", 0, s);
      clear_done(1);
      if (model.steers != 1 || model.bundles != 2 * 350 + 7 * 25 + 2 * 126)
        fail($sformatf("saturation case did not branch where intended (%0d bundles)", model.bundles));

      // Third case: BR_LEVEL 3 tests only at the end of each tile, and tile 1 branches on its last
      // bundle, so it posts no tokens and is never drained.
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);
      for (int t = 0; t < 3; t++)
        for (int r = 0; r < 2; r++)
          for (int g = 0; g < 7; g++)
            poke_pixel(IN_D + 32'h8000 + t * 2048 + 2 * (r * 128 + g * 16), (t == 1 && r == 1 && g == 6) ? 555 : 0);
      e = branch_geometry(100, 6);
      e.tiles = 2;
      e.br_cond = 2;
      e.br_level = 3;
      e.br_exe = 1;
      e.steer_acc = 1;
      write_exe(0, e);
      write_acc(0, tile_run(IN_D + 32'h8000, 32, 3, OUT_A + 32'h8000, 14));
      run_stream("branch at the end of a tile", 0, 0, s);
      if (model.steers != 1 || model.bundles != 2 * 350 + 2 * 45 || model.drain_log.size() != 3 * 14)
        fail("tile-end branch case did not branch where intended");

      // Fourth case: short 1x1 tiles under heavy write stalls, so result tiles of the old epoch
      // still wait to drain when tile 4 branches.
      set_memory(100, 15, 20, 100, 70, 2, 2, 2, 12, 0);
      foreach (c[i]) c[i] = 8'(rng.range(1, 20));
      c[0] = 8'hFF;
      write_vector(90, c);
      for (int t = 0; t < 6; t++)
        for (int g = 0; g < 8; g++)
          poke_pixel(IN_C + 32'h8000 + t * 512 + 32 * g, (t == 4 && g == 5) ? 9 : 0);
      e = exe_blank();
      e.count = '{0, 0, 7, 0};
      e.in_stride = '{0, 0, 16, 0};
      e.coef_base = 90;
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 4;
      e.tiles = 5;
      e.br_cond = 2;
      e.br_exe = 1;
      e.steer_acc = 1;
      write_exe(0, e);
      write_acc(0, tile_run(IN_C + 32'h8000, 8, 6, OUT_C + 32'h8000, 8));
      run_stream("branch with the drain behind", 0, 0, s);
      if (model.steers != 1 || model.bundles != 4 * 8 + 6 + 2 * 45)
        fail("drain-behind case did not branch where intended");

      // The same under harder write stalls and slow responses, and with the branch one tile
      // later, so that the steer finds the old tiles' writes still going out.
      set_memory(100, 10, 15, 100, 50, 2, 2, 20, 40, 0);
      run_stream("branch with the drain far behind", 0, 0, s);
      for (int g = 0; g < 8; g++) poke_pixel(IN_C + 32'h8000 + 4 * 512 + 32 * g, 0);
      poke_pixel(IN_C + 32'h8000 + 5 * 512 + 32 * 2, 9);
      run_stream("late branch with the drain far behind", 0, 0, s);
      if (model.steers != 1 || model.bundles != 5 * 8 + 3 + 2 * 45)
        fail("late drain-behind case did not branch where intended");
      require_hits("branch steers taken with an old result tile draining", bus.steers_tile_draining - draining);

      // Tile 1's last fill burst is held so that its in_ready token is pushed in the cycles
      // around the steer, once in the steer's own push cycle. That token is dropped, both slots
      // come back, and the restart fills slot 0 and then slot 1.
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);
      mc_branch_setup(10, IN_D + 32'h4000);
      mc_branch_run("token race calibration", -1, 0, 0, steer_cycle, s);
      if (restart_read != 64) fail("token race: tile 1 was not fully requested before the steer");
      base = steer_cycle;
      for (int offset = -8; offset <= -2; offset++)
        mc_branch_run($sformatf("tile 1 filled %0d cycles from the steer", offset), 63, int'(base) + offset, 0,
                      steer_cycle, s);
      require_hits("in_ready tokens pushed in the steer's push cycle", bus.token_races - races);
      require_hits("restarts that filled slot 0 and then slot 1", bus.refills - refills);
    endtask

    // IN-PLACE
    // 3x3 filter, 16 groups of 16 columns on rows of 256 pixels, 4 rows a tile
    function exe_spec_t three_by_three(int vector_base, int tiles);
      exe_spec_t e;
      e = exe_blank();
      e.count = '{2, 2, 15, 3};
      e.in_stride = '{1, 256, 16, 256};
      e.coef_base = vector_base;
      e.coef_stride = '{1, 3, 0, 0};
      e.res_stride = '{0, 0, 2, 32};
      e.shift = 5;
      e.tiles = tiles - 1;
      return e;
    endfunction

    task test_inplace();
      stream_t s;
      exe_spec_t e;
      acc_spec_t a;

      write_random_vectors(40, 9, 1, 7);
      write_random_vectors(50, 3, 8, 16);
      write_random_vectors(60, 1, 24, 40);

      // One full result tile of 64 bursts, then an in-place pass that reads it back from its last
      // burst down, so that the restarted fetch starts where the last writes went. First the
      // write channels stall and each response takes 30 to 60 cycles; then responses come back
      // at once, so that between bursts little is queued or answered while the tile still drains.
      // The memory fails the run on any read presented before the response of a write to it.
      e = three_by_three(40, 1);
      e.next = 3;
      e.last = 0;
      write_exe(2, e);
      write_acc(2, tile_run(IN_C, 64, 1, OUT_C, 64));
      e = exe_blank();
      e.count = '{2, 0, 14, 3};
      e.in_stride = '{1, 0, 16, 256};
      e.coef_base = 50;
      e.coef_stride = '{1, 0, 0, 0};
      e.res_stride = '{0, 0, 2, 30};
      e.shift = 5;
      e.in_place = 1;
      e.steer_acc = 3;
      write_exe(3, e);
      a = acc_blank();
      a.fetch_base = OUT_C + 2048 - 64;
      a.fetch_count = '{31, 0, 0, 0};
      a.fetch_stride = '{-64, 0, 0, 0};
      a.drain_base = OUT_D;
      a.drain_count = '{59, 0, 0, 0};
      a.drain_stride = '{32, 0, 0, 0};
      write_acc(3, a);
      set_memory(100, 40, 50, 100, 100, 2, 4, 30, 60, 1);
      run_stream("in-place read-back under write stalls", 2, 2, s);
      if (s.recovery <= 30) fail($sformatf("RECOVERY %0d after an in-place steer under slow responses", s.recovery));
      set_memory(100, 100, 100, 100, 100, 2, 4, 1, 1, 1);
      run_stream("in-place read-back with fast responses", 2, 2, s);
      set_memory(100, 60, 100, 100, 100, 2, 4, 1, 2, 1);
      run_stream("in-place read-back with fast responses and address stalls", 2, 2, s);
      if (memory.hazards != 0) fail("in-place reads overtook writes");

      // Reads overtake earlier writes, and a write lands only with its response 30 cycles later.
      set_memory(100, 100, 100, 100, 100, 2, 4, 30, 30, 1);

      // Pass 1 filters IN_A into OUT_A. Pass 2 is in place: it reads OUT_A back, three tiles of
      // 2 KB, with a 1x3 filter and drains to OUT_B.
      e = three_by_three(40, 3);
      e.next = 1;
      e.last = 0;
      write_exe(0, e);
      write_acc(0, tile_run(IN_A, 64, 3, OUT_A, 64));

      e = exe_blank();
      e.count = '{2, 0, 14, 3};
      e.in_stride = '{1, 0, 16, 256};
      e.coef_base = 50;
      e.coef_stride = '{1, 0, 0, 0};
      e.res_stride = '{0, 0, 2, 30};
      e.shift = 5;
      e.tiles = 2;
      e.in_place = 1;
      e.steer_acc = 1;
      write_exe(1, e);
      a = acc_blank();
      a.fetch_base = OUT_A;
      a.fetch_count = '{31, 0, 2, 0};
      a.fetch_stride = '{64, 0, 2048, 0};
      a.drain_base = OUT_B;
      a.drain_count = '{59, 0, 2, 0};
      a.drain_stride = '{32, 0, 1920, 0};
      write_acc(1, a);

      run_stream("in-place pass", 0, 0, s);
      if (model.steers != 1) fail("in-place case without a steer");
      if (s.recovery <= 30) fail($sformatf("RECOVERY %0d after an in-place steer; the restart must wait for write responses", s.recovery));

      // Second case: pass 1 filters IN_B into OUT_C, then a 1x1 pass rewrites OUT_C where it lies.
      e = three_by_three(40, 2);
      e.next = 2;
      e.last = 0;
      write_exe(3, e);
      write_acc(3, tile_run(IN_B, 64, 2, OUT_C, 64));
      e = exe_blank();
      e.count = '{0, 0, 15, 3};
      e.in_stride = '{0, 0, 16, 256};
      e.coef_base = 60;
      e.res_stride = '{0, 0, 2, 32};
      e.shift = 5;
      e.tiles = 1;
      e.in_place = 1;
      e.steer_acc = 2;
      write_exe(2, e);
      write_acc(2, tile_run(OUT_C, 32, 2, OUT_C, 64));
      run_stream("in-place rewrite", 3, 3, s);
      if (model.steers != 1) fail("in-place rewrite without a steer");
`ifdef SSQ_ECO1

      // Write-first revision: result tile t writes into the 4 KB tile that input tile t + 3
      // starts in, at other addresses and with no steer between them, so the arbiter holds those
      // reads until the responses of the writes. The fetch waits for slots, and kernel width,
      // group count and latency are swept so that a fetch starts in the cycle after the last
      // waiting write to its tile is taken (DR-22). With input tile t + 2 instead, its reads come
      // first and wait on arready while the writes arrive. Once the results go elsewhere, and
      // arready and awready stalls let four writes wait behind a read.
      a = acc_blank();
      a.fetch_base = 32'h0030_0000;
      a.fetch_stride = '{64, 0, 4096, 0};
      a.drain_stride = '{32, 0, 4096, 0};
      e = exe_blank();
      e.in_stride = '{1, 0, 16, 0};
      e.coef_base = 40;
      e.coef_stride = '{1, 0, 0, 0};
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 5;
      e.tiles = 15;
      for (int taps = 3; taps <= 4; taps++) begin
        for (int groups = 5; groups <= 8; groups++) begin
          a.fetch_count = '{groups / 2 + 1, 0, 15, 0};
          a.drain_count = '{groups - 1, 0, 15, 0};
          e.count = '{taps - 1, 0, groups - 1, 0};
          write_exe(0, e);
          if (taps == 3 && groups == 5) begin
            a.drain_base = 32'h0038_0000;
            write_acc(0, a);
            for (int k = 0; k < 2; k++) begin
              set_memory(1 + k, 5 + 5 * k, 100, 100, 100, 2, 4, 30, 30, 1);
              run_stream($sformatf("four writes waiting behind a read, arready %0d%%", 1 + k), 0, 0, s);
            end
          end
          a.drain_base = 32'h0030_3800;
          write_acc(0, a);
          for (int k = 0; k < 4; k++) begin
            set_memory(100, 100 - 15 * k, 100 - 15 * k, 100, 100, 2 + k, 2 + k, 30, 30, 1);
            run_stream($sformatf("tiles shared by reads and writes, %0d taps, %0d groups, latency %0d", taps, groups,
                                 2 + k), 0, 0, s);
          end
          a.drain_base = 32'h0030_2800;
          write_acc(0, a);
          set_memory(40, 100, 100, 100, 100, 2, 4, 30, 30, 1);
          run_stream($sformatf("reads waiting on arready as writes to their tile arrive, %0d taps, %0d groups", taps,
                               groups), 0, 0, s);
        end
      end
`endif
    endtask

    // AXI ERRORS AND BACK-PRESSURE
    task test_axi();
      stream_t s;
      bit [31:0] status;
      int edges;

      write_random_vectors(40, 9, 1, 7);
      write_exe(0, three_by_three(40, 3));
      write_acc(0, tile_run(IN_A, 64, 3, OUT_A, 64));

      // Read and write errors with only IRQ_ERR_EN: bus.irq rises while the stream runs on.
      set_memory(60, 50, 50, 70, 60, 1, 25, 1, 25, 0);
      memory.rresp_error_burst = 5;
      memory.bresp_error_burst = 3;
      start_stream("axi errors", 0, 0, 0, 1, s);
      edges = 0;
      while (bus.irq !== 1'b1) begin
        @(posedge bus.hclk);
        edges++;
        if (edges > 100000) fail("irq never rises on AXI_ERR");
      end
      reg_read(REG_STATUS, status);
      if (!status[2]) fail($sformatf("irq high but STATUS %08h has no AXI_ERR", status));
      wait_stream("axi errors", 0, s);
      finish_stream("axi errors", 1, s);
      if (bus.irq !== 1'b1) fail("irq low with AXI_ERR and IRQ_ERR_EN");
      reg_write(REG_STATUS, 32'h4);
      reg_expect(REG_STATUS, 32'h2, 32'h7);
      repeat (6) @(posedge bus.hclk);
      if (bus.irq !== 1'b0) fail("irq high with DONE set but IRQ_DONE_EN clear");

      // ID errors on both channels, with only IRQ_DONE_EN. START leaves DONE set, so irq stays
      // high until DONE is cleared while BUSY.
      set_memory(50, 70, 40, 60, 50, 3, 18, 5, 30, 0);
      memory.rid_error_burst = 7;
      memory.bid_error_burst = 2;
      memory.rlast_noise = 1;
      start_stream("axi id errors", 0, 0, 1, 0, s);
      reg_expect(REG_STATUS, 32'h3, 32'h3);
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1, 32'h3);
      repeat (4) @(posedge bus.hclk);
      if (bus.irq !== 1'b0) fail("irq high with DONE cleared while BUSY");
      wait_stream("axi id errors", 1, s);
      finish_stream("axi id errors", 1, s);
      clear_done(1);

      // No error: AXI_ERR stays clear under heavy stalls
      set_memory(30, 30, 30, 40, 30, 1, 40, 1, 40, 0);
      run_stream("axi stalls", 0, 0, s);
    endtask

    // AHB-LITE PORT
    task test_ahb();
      ahb_op_t ops [$];
      ahb_result_t results [$];
      ahb_result_t r;
      bit [31:0] value;
      bit [31:0] first;
      stream_t s;
      int worst_wait;
      real pct;
      bit [7:0] c [16];

      // every read-write field: ones read back where the field is, zeros elsewhere
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 32'h0000_0333);
      reg_write(REG_CTRL, 32'h0);
      for (int n = 0; n < 4; n++) begin
        for (int w = 0; w < ACC_WORDS; w++) reg_write(acc_address(n, w), 32'hFFFF_FFFF ^ (n << 8) ^ w);
        for (int w = 0; w < EXE_WORDS; w++) reg_write(exe_address(n, w), 32'hFFFF_FFFF ^ (n << 8) ^ w);
      end
      check_registers(1);
      reg_expect(REG_ID, {16'h5351, 8'h01, 8'(lanes)});
      reg_expect(REG_START, 32'h0);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_CYCLES, 32'h0);
      reg_expect(REG_BUNDLES, 32'h0);
      reg_expect(REG_STEERS, 32'h0);
      reg_expect(REG_RECOVERY, 32'h0);
      reg_write(coef_address(7, 2), 32'h80FF_017F);
      reg_expect(coef_address(7, 2), 32'h80FF_017F);

      // sizes, alignment and holes in the map: ERROR and no effect
      reg_write(REG_CTRL, 32'h0000_0121);
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        expect_error(REG_CTRL, 1, 32'h0000_0212, 3'(size));
        expect_error(REG_CTRL, 0, 0, 3'(size));
      end
      begin
        bit [15:0] odd [6] = '{16'h0005, 16'h0006, 16'h0007, 16'h0102, 16'h1001, 16'h020B};
        bit [15:0] holes [14] = '{16'h0024, 16'h0028, 16'h00FC, 16'h0134, 16'h0138, 16'h013C,
                                  16'h01F4, 16'h022C, 16'h02FC, 16'h0300, 16'h0FFC, 16'h2000,
                                  16'h8000, 16'hFFFC};
        foreach (odd[i]) begin
          expect_error(odd[i], 1, 32'hFFFF_FFFF);
          expect_error(odd[i], 0);
        end
        foreach (holes[i]) begin
          expect_error(holes[i], 1, 32'hFFFF_FFFF);
          expect_error(holes[i], 0);
        end
      end
      reg_expect(REG_CTRL, 32'h0000_0121);
      check_registers(1);

      // START without bit 0 starts nothing
      reg_write(REG_START, 32'hFFFF_FFFE);
      reg_expect(REG_STATUS, 32'h0);
      expect_quiet("START without bit 0", 2000.0);

      // HSTATUS, IDLE and BUSY, an unselected transfer and a held bus
      ops = {op(REG_HSTATUS, 0), op(REG_HSTATUS, 0), op(REG_CTRL, 1, 32'h0000_0330, 2, 2'b00),
             op(REG_CTRL, 1, 32'h0000_0330, 2, 2'b01), op(REG_CTRL, 1, 32'h0000_0330, 2, 2'b10, 0)};
      ahb_run(ops, results);
      foreach (results[i]) begin
        if (results[i].error || results[i].waits != 0) fail($sformatf("transfer %0d of the idle set waited or failed", i));
      end
      if (results[0].data[1:0] != 2'b01) fail($sformatf("HSTATUS %08h, expected CORE_READY and no IRQ", results[0].data));
      reg_expect(REG_CTRL, 32'h0000_0121);

      // An address phase under a held bus is taken only at the edge where the bus is ready.
      bus.hold = 1;
      bus.hsel = 1;
      bus.haddr = REG_CTRL;
      bus.htrans = 2'b10;
      bus.hwrite = 1;
      bus.hsize = 2;
      @(posedge bus.hclk);
      #1.0;
      bus.hold = 0;
      @(posedge bus.hclk);
      #1.0;
      bus.htrans = 2'b00;
      bus.hsel = 0;
      bus.hwrite = 0;
      bus.hwdata = 32'h0000_0003;
      @(posedge bus.hclk);
      while ((bus.hreadyout & ~bus.hold) !== 1'b1) @(posedge bus.hclk);
      if (bus.hresp !== 1'b0) fail("write behind a held bus got ERROR");
      #1.0;
      model.write_register(REG_CTRL, 32'h0000_0003);
      ahb_writes++;
      reg_expect(REG_CTRL, 32'h0000_0003);

      // back to back: writes, reads, errors and HSTATUS with no idle cycle between them
      ops = {op(REG_CTRL, 1, 32'h0000_0310), op(REG_CTRL, 0), op(exe_address(2, 1), 1, 32'h0000_0555),
             op(REG_HSTATUS, 0), op(exe_address(2, 1), 0), op(16'h0300, 0), op(coef_address(9, 3), 1, 32'h1234_5678),
             op(coef_address(9, 3), 0), op(REG_CTRL, 0, 0, 3'd1), op(acc_address(1, 12), 1, 32'h0000_0012),
             op(acc_address(1, 12), 0), op(REG_HSTATUS, 0), op(REG_ID, 0)};
      ahb_run(ops, results);
      if (results[0].error || results[1].error || results[1].data != 32'h0000_0310) fail("back-to-back CTRL write and read");
      if (results[2].error || results[4].error || results[4].data != 32'h0000_0555) fail("back-to-back descriptor write and read");
      if (results[3].error || results[3].waits != 0 || results[3].data[0] != 1) fail("back-to-back HSTATUS");
      if (!results[5].error) fail("back-to-back read of a hole got OKAY");
      if (results[6].error || results[7].error || results[7].data != 32'h1234_5678) fail("back-to-back coefficient write and read");
      if (!results[8].error) fail("back-to-back halfword read got OKAY");
      if (results[9].error || results[10].error || results[10].data != 32'h0000_0012) fail("back-to-back ACC_CTRL write and read");
      if (results[11].error || results[11].waits != 0) fail("back-to-back HSTATUS after a core read");
      if (results[12].error || results[12].data[31:8] != 24'h5351_01) fail("back-to-back ID read");
      model.write_register(REG_CTRL, 32'h0000_0310);
      model.write_register(exe_address(2, 1), 32'h0000_0555);
      model.write_register(coef_address(9, 3), 32'h1234_5678);
      model.write_register(acc_address(1, 12), 32'h0000_0012);
      ahb_writes += 4;

      // Workload with set 1 while set 2 is written: the writes wait a few cycles and issue holds.
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);
      for (int n = 0; n < 4; n++) begin
        write_acc(n, acc_blank());
        write_exe(n, exe_blank());
      end
      setup_workload(1, 32, IN_A, OUT_A);
      write_binomial_set(32, 0);
      start_stream("coefficients during a stream", 1, 1, 1, 0, s);
      repeat (200) @(posedge bus.hclk);
      reg_expect(REG_STATUS, 32'h1, 32'h7);
      expect_error(REG_CTRL, 1, 32'h0);
      expect_error(REG_START, 1, 32'h1);
      expect_error(acc_address(1, 0), 1, 32'h0);
      expect_error(exe_address(0, 10), 1, 32'h0);
      expect_error(exe_address(1, 0), 1, 32'h0);
      reg_read(REG_BUNDLES, first);
      worst_wait = 0;
      for (int tap = 0; tap < 25; tap++) begin
        binomial_vector(tap, 3, c);
        for (int k = 0; k < 4; k++) begin
          value = {c[4*k + 3], c[4*k + 2], c[4*k + 1], c[4*k]};
          ahb_single(op(coef_address(64 + tap, k), 1, value), r);
          if (r.error) fail("coefficient write during a stream got ERROR");
          if (r.waits > worst_wait) worst_wait = r.waits;
          model.write_register(coef_address(64 + tap, k), value);
          ahb_writes++;
        end
      end
      reg_read(REG_BUNDLES, value);
      if (value <= first) fail($sformatf("BUNDLES does not count during the stream (%0d then %0d)", first, value));
      reg_read(coef_address(32, 1), value);
      if (value != model.read_register(coef_address(32, 1))) fail("set 1 reads back wrong during the stream");
      reg_expect(REG_STATUS, 32'h1, 32'h7);
      wait_stream("coefficients during a stream", 1, s);
      finish_stream("coefficients during a stream", 0, s);
      clear_done(1);
      for (int tap = 0; tap < 25; tap++)
        for (int k = 0; k < 4; k++)
          reg_expect(coef_address(64 + tap, k), model.read_register(coef_address(64 + tap, k)));
      pct = 100.0 * s.bundles / s.cycles;
      $display("bench: coefficient writes waited at most %0d hclk cycles, issue %0.2f%%", worst_wait, pct);
      if (worst_wait > 16) fail($sformatf("a coefficient write waited %0d hclk cycles", worst_wait));
      if (pct < 90.0) fail($sformatf("issue %0.2f%% with coefficient writes", pct));

      // the descriptors refused while BUSY still hold their values
      check_registers(0);
      reg_expect(REG_CTRL, ctrl_word(1, 1, 1, 0));

      // read-only registers answer OKAY and keep their values
      ops = {op(REG_ID, 1, 32'h0), op(REG_CYCLES, 1, ~s.cycles), op(REG_BUNDLES, 1, ~s.bundles),
             op(REG_STEERS, 1, 32'hFFFF_FFFF), op(REG_RECOVERY, 1, 32'hFFFF_FFFF), op(REG_HSTATUS, 1, 32'h0),
             op(REG_STATUS, 1, 32'h1)};
      ahb_run(ops, results);
      foreach (results[i]) if (results[i].error) fail($sformatf("write %0d to a read-only register got ERROR", i));
      if (results[5].waits != 0) fail("HSTATUS write waited");
      reg_expect(REG_ID, {16'h5351, 8'h01, 8'(lanes)});
      reg_expect(REG_CYCLES, s.cycles);
      reg_expect(REG_BUNDLES, s.bundles);
      reg_expect(REG_STEERS, 32'h0);
      reg_expect(REG_RECOVERY, 32'h0);
      reg_expect(REG_HSTATUS, 32'h1);
      reg_expect(REG_STATUS, 32'h0);
      expect_quiet("write to STATUS bit 0", 1000.0);

      // STATUS: BUSY is read-only, DONE and AXI_ERR clear on one
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0);
`ifdef SSQ_ECO2

      // A coefficient write and two reads while the lane gate is held for the first input tile
      start_stream("coefficients with the lane gate held", 1, 1, 1, 0, s);
      ahb_single(op(coef_address(200, 2), 1, 32'h5A3C_0FF1), r);
      if (r.error) fail("coefficient write with the lane gate held got ERROR");
      model.write_register(coef_address(200, 2), 32'h5A3C_0FF1);
      ahb_writes++;
      reg_expect(coef_address(200, 2), 32'h5A3C_0FF1);
      reg_expect(coef_address(32, 1), model.read_register(coef_address(32, 1)));
      wait_stream("coefficients with the lane gate held", 1, s);
      finish_stream("coefficients with the lane gate held", 0, s);
      clear_done(1);
`endif
    endtask

    // CORE RESET ALONE
    // bus.rst_n falls between edges of both clocks and rises through the core's own synchronizer.
    task core_reset_begin();
      #1.3;
      bus.rst_n = 0;
      model.reset_registers();
      ahb_writes = 0;
    endtask

    task core_reset_end(input string name);
      ahb_op_t ops [$];
      ahb_result_t results [$];
      ahb_result_t r;
      int polls;

      // in reset: HSTATUS answers at once, core registers give ERROR, bus.irq is low
      repeat (4) @(posedge bus.hclk);
      ahb_single(op(REG_HSTATUS, 0), r);
      if (r.error || r.waits != 0 || r.data[0] != 0)
        fail($sformatf("%s: HSTATUS %08h in core reset", name, r.data));
      expect_error(REG_CTRL, 0);
      expect_error(REG_CTRL, 1, 32'h0000_0011);
      expect_error(coef_address(0, 0), 0);
      expect_error(coef_address(48, 3), 1, ~model.read_register(coef_address(48, 3)));
      if (bus.irq !== 1'b0) fail($sformatf("%s: irq high in core reset", name));
      if (bus.axi_active !== 1'b0)
        fail($sformatf("%s: AXI valid or ready high in core reset", name));

      // Release between hclk edges. A coefficient write in the first cycle after it comes before
      // CORE_READY, so it gets ERROR and has no effect. Then poll HSTATUS.
      @(posedge bus.hclk);
      #6.1;
      bus.rst_n = 1;
      ahb_single(op(coef_address(48, 3), 1, ~model.read_register(coef_address(48, 3))), r);
      if (!r.error) fail($sformatf("%s: coefficient write in the first cycle after release got OKAY", name));
      polls = 0;
      forever begin
        ops = {op(REG_HSTATUS, 0)};
        ahb_run(ops, results);
        if (results[0].error || results[0].waits != 0) fail($sformatf("%s: HSTATUS after release", name));
        if (results[0].data[0]) break;
        polls++;
        if (polls > 12) fail($sformatf("%s: CORE_READY still 0 %0d hclk cycles after release", name, polls));
      end
      memory.core_ready = 1;

      // a core access straight after CORE_READY, and the reset values
      ops = {op(REG_CTRL, 0), op(REG_STATUS, 0)};
      ahb_run(ops, results);
      if (results[0].error || results[0].data != 0) fail($sformatf("%s: CTRL access after CORE_READY: error %0d data %08h", name, results[0].error, results[0].data));
      if (results[1].error || results[1].data != 0) fail($sformatf("%s: STATUS %08h after core reset", name, results[1].data));
      reg_expect(coef_address(48, 3), model.read_register(coef_address(48, 3)));
    endtask

    task check_reset_values(input bit all_descriptors);
      reg_expect(REG_CYCLES, 0);
      reg_expect(REG_BUNDLES, 0);
      reg_expect(REG_STEERS, 0);
      reg_expect(REG_RECOVERY, 0);
      check_registers(all_descriptors);
    endtask

    task test_reset_core();
      stream_t s;
      ahb_result_t r;
      int reads;
      int writes;
      int polls;
      real ready_offsets [3] = '{6.1, 10.7, 15.3};

      set_memory(100, 100, 100, 100, 100, 2, 6, 2, 6, 0);
      write_random_vectors(40, 9, 1, 7);

      // idle, after an odd number of writes, the last of them CTRL
      reg_write(acc_address(0, 0), 32'h1234_5640);
      reg_write(exe_address(1, 1), 32'h0000_02AB);
      reg_write(REG_CTRL, 32'h0000_0321);
      if (ahb_writes % 2 != 1) fail("reset case wants an odd write count");
      core_reset_begin();
      repeat (10) @(posedge bus.clk);

      // a fabric reset inside the core's: a core read in the first cycle after it gets ERROR
      fabric_reset_begin();
      repeat (2) @(posedge bus.hclk);
      #1.0;
      bus.hresetn = 1;
      ahb_single(op(REG_CTRL, 0), r);
      if (!r.error || r.waits < 2)
        fail($sformatf("core read in the first cycle after fabric reset, core in reset: error %0d after %0d wait states",
                       r.error, r.waits));
      core_reset_end("idle reset after odd writes");
      check_reset_values(1);
      expect_quiet("idle reset after odd writes", 2000.0);

      // idle after a stream, after an even number of writes, the last of them START
      write_exe(0, three_by_three(40, 1));
      write_acc(0, tile_run(IN_A, 64, 1, OUT_A, 64));
      reg_write(REG_CTRL, ctrl_word(0, 0, 1, 0));
      if (ahb_writes % 2 == 0) reg_write(coef_address(255, 0), 32'h0);
      predict("stream before reset");
      memory.clear_logs();
      reg_write(REG_START, 1);
      wait_stream("stream before reset", 1, s);
      check_writes("stream before reset");
      if (ahb_writes % 2 != 0) fail("reset case wants an even write count");
      core_reset_begin();
      repeat (6) @(posedge bus.hclk);
      if (bus.irq !== 1'b0) fail("irq does not fall in core reset");
      core_reset_end("idle reset after even writes");
      reads = memory.read_bursts;
      writes = memory.write_bursts;
      expect_quiet("idle reset after even writes", 3000.0);
      if (memory.read_bursts != reads || memory.write_bursts != writes) fail("a stream started after core reset");
      check_reset_values(0);

      // in mid-stream with a write waiting on the core: ERROR, and the coefficient keeps its value
      write_exe(0, three_by_three(40, 3));
      write_acc(0, tile_run(IN_A, 64, 3, OUT_A, 64));
      reg_write(REG_CTRL, ctrl_word(0, 0, 1, 0));
      if (ahb_writes % 2 == 1) reg_write(coef_address(255, 0), 32'h0);
      predict("stream cut by reset");
      memory.clear_logs();
      reg_write(REG_START, 1);
      if (ahb_writes % 2 != 1) fail("reset case wants an odd write count");
      polls = 0;
      while (memory.write_bursts < 4) begin
        @(posedge bus.hclk);
        polls++;
        if (polls > 5000) fail("stream not draining when the reset should come");
      end
      // bus.rst_n falls 1 ns after the address phase, before the request can reach the core.
      fork
        begin
          ahb_single(op(coef_address(40, 0), 1, ~model.read_register(coef_address(40, 0))), r);
        end
        begin
          @(posedge bus.hclk);
          #1.0;
          bus.rst_n = 0;
        end
      join
      model.reset_registers();
      ahb_writes = 0;
      if (!r.error) fail("a write waiting on the core when it entered reset ended OKAY");
      core_reset_end("reset in mid-stream with a waiting write");
      check_reset_values(1);
      reg_expect(coef_address(40, 0), model.read_register(coef_address(40, 0)));
      reads = memory.read_bursts;
      writes = memory.write_bursts;
      expect_quiet("reset in mid-stream", 2000.0);

      // in mid-stream after an even number of writes, then a stream soon after release
      write_random_vectors(40, 9, 1, 7);
      write_exe(0, three_by_three(40, 3));
      write_acc(0, tile_run(IN_A, 64, 3, OUT_A, 64));
      reg_write(REG_CTRL, ctrl_word(0, 0, 1, 0));
      if (ahb_writes % 2 != 0) reg_write(coef_address(255, 0), 32'h0);
      predict("stream cut by reset");
      memory.clear_logs();
      reg_write(REG_START, 1);
      reg_write(coef_address(255, 1), 32'h0);
      if (ahb_writes % 2 != 0) fail("reset case wants an even write count");
      repeat (200) @(posedge bus.hclk);
      core_reset_begin();
      core_reset_end("reset in mid-stream after even writes");
      check_reset_values(0);
      expect_quiet("reset in mid-stream after even writes", 1000.0);
      write_exe(0, three_by_three(40, 2));
      write_acc(0, tile_run(IN_B, 64, 2, OUT_B, 64));
      run_stream("stream after core reset", 0, 0, s);

      // rst_n pulses with AXI transfers cut: a read burst with two of its four beats sent and a
      // write burst with one of its two, then a read burst with no beat sent and a write burst
      // sent but not answered. The memory discards them, fails the run on any of their beats or
      // responses after the release and on a write beat without its address, and the stream
      // after the release is checked against the model.
      reset_with_transfers("reset with a read and a write half done", 2, 1);
      reset_with_transfers("reset with a read and a response owed", 0, 0);

      // Core reads with rst_n falling in fine steps across the edge that takes their answer
      answer_sweep();

      // rst_n falls at each point of a coefficient write's handshake. A write still waiting then
      // ends with ERROR, unless the fabric saw the acknowledge before CORE_READY fell, and lands
      // at most once.
      reg_write(coef_address(250, 0), 32'h1357_9BDF);
      for (int delay = 0; delay < 250; delay += 9) begin
        bit [31:0] old_word;
        bit [31:0] new_word;
        bit [31:0] value;
        real fall_ns;
        real edge_ns;
        real end_ns;
        bit waiting;
        old_word = model.read_register(coef_address(250, 0));
        new_word = old_word + 32'h0102_0304;
        fork
          begin
            ahb_single(op(coef_address(250, 0), 1, new_word), r);
            end_ns = $realtime - 1.0;
          end
          begin
            #(delay + 0.7);
            fall_ns = $realtime;
            waiting = bus.hreadyout === 1'b0;
            bus.rst_n = 0;
            @(posedge bus.hclk);
            edge_ns = $realtime;
          end
        join
        model.reset_registers();
        ahb_writes = 0;
        // An OKAY transfer ends at the edge after S, and S must come before P + 2.
        if (waiting && !r.error && end_ns > edge_ns + 40.5)
          fail($sformatf("write waiting when the core entered reset %0.1f ns after it began ended OKAY with S at P + %0d",
                         delay + 0.7, int'((end_ns - edge_ns) / 20.0) - 1));
        if (fall_ns > end_ns + 0.5 && r.error)
          fail($sformatf("write that ended before the core reset (%0.1f ns) got ERROR", delay + 0.7));
        core_reset_end($sformatf("core reset %0d ns into a write", delay));
        reg_read(coef_address(250, 0), value);
        if (value != new_word && (value != old_word || !r.error))
          fail($sformatf("coefficient reads %08h after a write cut by core reset at %0d ns (old %08h, new %08h, %s)",
                         value, delay, old_word, new_word, r.error ? "ERROR" : "OKAY"));
        model.write_register(coef_address(250, 0), value);
      end
      check_registers(0);

      // A coefficient write and a CTRL read in the last cycle before CORE_READY is seen get ERROR
      // after one wait state, and in the first cycle with it they are taken.
      foreach (ready_offsets[i])
        for (int taken = 0; taken < 2; taken++)
          for (int read = 0; read < 2; read++) core_ready_cycle(ready_offsets[i], taken, read);

      // The core's reset is released through two synchronizer stages, so rready and bready rise
      // on the third clk edge after rst_n. Test mode bypasses the synchronizer, so they rise on the
      // first. Nothing else is defined in test mode, where every clock gate is open.
      for (int test = 0; test < 2; test++) begin
        bus.test_mode = test;
        core_reset_begin();
        repeat (3) @(posedge bus.clk);
        #0.5;
        if (bus.axi_active !== 1'b0) fail($sformatf("AXI valid or ready high in core reset, test_mode %0d", test));
        bus.rst_n = 1;
        for (int edges = 1; edges <= 3; edges++) begin
          @(posedge bus.clk);
          #0.5;
          if (bus.axi_active !== (edges >= (test ? 1 : 3)))
            fail($sformatf("rready and bready %s after %0d clk edges of the core's release, test_mode %0d",
                           bus.axi_active ? "high" : "low", edges, test));
        end
      end
      bus.test_mode = 0;
      core_reset_begin();
      core_reset_end("core reset after the release timing");
    endtask

    // CTRL, which the reset clears, and a coefficient, which it keeps, take turns in a sweep of
    // rst_n in quarter nanosecond steps. It starts three hclk edges before the edge S that takes
    // the read's answer, so it meets the acknowledge's rise, both edges of its synchronizer and S.
    task answer_sweep();
      bit [31:0] coefficient;
      bit [31:0] control;
      bit okay;
      int kept;                          // OKAY although rst_n fell while the read waited
      int cut;
      int probed;
      coefficient = 32'hC3A5_5A3C;
      reg_write(coef_address(249, 2), coefficient);
      kept = 0;
      cut = 0;
      probed = answers_after_reset;
      for (int step = 0; step <= 264; step++) begin
        real offset_ns;
        offset_ns = -61.9 + 0.25 * step;
        if (step % 2 == 0) begin
          control = step % 4 == 0 ? 32'h0000_0321 : 32'h0000_0312;
          reg_write(REG_CTRL, control);
          repeat (3) @(posedge bus.hclk);
          answer_trial(REG_CTRL, control, offset_ns, okay);
        end else begin
          repeat (3) @(posedge bus.hclk);
          answer_trial(coef_address(249, 2), coefficient, offset_ns, okay);
        end
        if (!okay) cut++;
        else if (offset_ns < 0.0) kept++;
      end
      $display("bench: answer sweep: %0d reads kept their answer as rst_n fell, %0d cut with ERROR", kept, cut);
      if (kept == 0 || cut == 0)
        fail($sformatf("answer sweep: %0d reads kept their answer and %0d were cut, the sweep must give both", kept, cut));
      require_hits("answers taken by the fabric after rst_n fell", answers_after_reset - probed);
      reg_expect(coef_address(249, 2), coefficient);
    endtask

    // One read with the handshake idle (S = A + 5 for a register, A + 6 for a coefficient) and
    // rst_n falling offset_ns from S. P is the first hclk edge after the fall. The read keeps its
    // answer if S < P + 2 and gets ERROR at P + 2 otherwise.
    task answer_trial(input bit [15:0] address, input bit [31:0] expected, input real offset_ns, output bit okay);
      ahb_result_t r;
      int answer_edges;
      int fall_edges;
      int waits;
      real address_ns;
      real fall_ns;
      real edge_ns;
      bit usual;
      string name;
      string rule;
      answer_edges = address >= COEF_BASE ? 6 : 5;
      name = address >= COEF_BASE ? "coefficient" : "CTRL";
      @(posedge bus.hclk);
      address_ns = $realtime + 20.0;
      fall_ns = address_ns + 20.0 * answer_edges + offset_ns;
      #1.0;
      fork
        ahb_single(op(address, 0), r);
        begin
          #(fall_ns - $realtime);
          bus.rst_n = 0;
          @(posedge bus.hclk);
          edge_ns = $realtime;
        end
      join
      model.reset_registers();
      ahb_writes = 0;

      fall_edges = int'((edge_ns - address_ns) / 20.0);
      usual = answer_edges < fall_edges + 2;
      waits = usual ? answer_edges : fall_edges + 3;
      if (usual) rule = $sformatf("OKAY %08h", expected);
      else rule = "ERROR";
      if (r.error == usual || r.waits != waits || (usual && r.data != expected))
        fail($sformatf("answer sweep: %s read with rst_n falling %0.2f ns from S: %s %08h after %0d wait states, the rules give %s after %0d",
                       name, offset_ns, r.error ? "ERROR" : "OKAY", r.data, r.waits, rule, waits));
      okay = !r.error;

      repeat (3) @(posedge bus.hclk);
      #6.1;
      bus.rst_n = 1;
      wait_core_ready(12);
    endtask

    // A core reset released offset_ns after an hclk edge. CORE_READY rises at the core's fifth
    // clk edge after the release and is seen two hclk edges after the first hclk edge that
    // follows. HSTATUS reads 0 at that first edge and, with taken set, at the next one, and the
    // core transfer follows back to back.
    task core_ready_cycle(input real offset_ns, input bit taken, input bit read);
      ahb_op_t ops [$];
      ahb_result_t results [$];
      ahb_result_t r;
      bit [31:0] old_word;
      bit [31:0] new_word;
      bit [31:0] value;
      string what;
      string response;
      real hclk_ns;
      real clk_ns;
      real fourth_ns;
      real fifth_ns;
      real first_ns;
      old_word = model.read_register(coef_address(47, 1));
      new_word = old_word ^ 32'h5AA5_0FF0;
      if (read) what = "CTRL read";
      else what = "coefficient write";
      if (taken) what = {what, " in"};
      else what = {what, " before"};
      what = {what, $sformatf(" the first cycle with CORE_READY, rst_n released %0.1f ns after an hclk edge", offset_ns)};
      core_reset_begin();
      repeat (4) @(posedge bus.hclk);
      hclk_ns = $realtime;
      #(offset_ns);
      bus.rst_n = 1;
      repeat (3) @(posedge bus.clk);
      clk_ns = $realtime;
      @(posedge bus.clk);
      // The transfers start from the fifth clk edge, unless the hclk edge after it follows
      // within 0.6 ns, too soon for the bus. They then start from the fourth, so that the first
      // address phase is still that hclk edge.
      fourth_ns = $realtime;
      fifth_ns = fourth_ns + (fourth_ns - clk_ns);
      first_ns = hclk_ns + 20.0 * ($floor((fifth_ns - hclk_ns) / 20.0) + 1.0);
      if (first_ns - fifth_ns >= 0.6) @(posedge bus.clk);
      ops = {op(REG_HSTATUS, 0)};
      if (taken) ops.push_back(op(REG_HSTATUS, 0));
      ops.push_back(read ? op(REG_CTRL, 0) : op(coef_address(47, 1), 1, new_word));
      ops.push_back(op(REG_HSTATUS, 0));
      ahb_run(ops, results);
      for (int i = 0; i <= int'(taken); i++)
        if (results[i].data[0] !== 1'b0) fail($sformatf("%s: HSTATUS %0d reads CORE_READY 1", what, i));
      r = results[taken + 1];
      if (taken && r.error) fail($sformatf("%s: ERROR", what));
      if (r.error) response = "ERROR";
      else response = "OKAY";
      if (!taken && (!r.error || r.waits != 1)) fail($sformatf("%s: %s after %0d wait states", what, response, r.waits));
      if (taken && read && r.data != 32'h0) fail($sformatf("%s: CTRL reads %08h", what, r.data));
      if (results[taken + 2].data[0] !== 1'b1) fail($sformatf("%s: CORE_READY still 0 after it", what));
      memory.core_ready = 1;
      reg_read(coef_address(47, 1), value);
      if (value != (taken && !read ? new_word : old_word))
        fail($sformatf("%s: coefficient reads %08h (old %08h, new %08h)", what, value, old_word, new_word));
      model.write_register(coef_address(47, 1), value);
    endtask

    task reset_with_transfers(input string name, input int beats_sent, input bit half_write);
      stream_t s;
      int polls;
      int reads;
      int beats;
      int responses;
      bit [31:0] cut_address;
      logic [127:0] cut_data [2];

      // The stuck write keeps tile 0's result slot, so tile 2 waits, but tile 1 ends and frees
      // the input slot that tile 3's fetch takes. A held read would hold back every write, so
      // the read cut is one of tile 3's.
      set_memory(100, 100, 100, 100, 100, 2, 6, 2, 6, 0);
      write_exe(0, three_by_three(40, 4));
      write_acc(0, tile_run(IN_A, 64, 4, OUT_A + 32'h4000, 64));
      start_stream(name, 0, 0, 1, 0, s);
      memory.w_half_stop = half_write;
      if (!half_write) memory.b_valid_pct = 0;
      memory.hold_burst = 192;
      memory.hold_beats = beats_sent;
      memory.hold_until = 64'h7FFF_FFFF_FFFF;
      polls = 0;
      while (!(memory.read_head == 192 && memory.read_beats_sent == beats_sent &&
               (half_write ? memory.write_half_sent : memory.responses_open > 0))) begin
        @(posedge bus.clk);
        polls++;
        if (polls > 20000) fail({name, ": the transfers to cut never line up"});
      end
      reads = memory.discarded_reads;
      beats = memory.discarded_write_beats;
      responses = memory.discarded_responses;
      core_reset_begin();
      core_reset_end(name);
      set_memory(100, 100, 100, 100, 100, 2, 6, 2, 6, 0);
      if (memory.discarded_reads == reads ||
          (half_write ? memory.discarded_write_beats - beats != 1 || !memory.cut_write_known
                      : memory.discarded_responses == responses))
        fail($sformatf("%s: the reset discarded %0d read bursts, %0d write beats and %0d responses", name,
                       memory.discarded_reads - reads, memory.discarded_write_beats - beats,
                       memory.discarded_responses - responses));
      cut_address = memory.cut_write_address;
      cut_data[0] = memory.peek(cut_address >> 4);
      cut_data[1] = memory.peek((cut_address >> 4) + 1);

      write_exe(0, three_by_three(40, 1));
      write_acc(0, tile_run(IN_B + 32'h4000, 64, 1, OUT_B + 32'h4000, 64));
      run_stream({name, ", then a stream"}, 0, 0, s);
      if (memory.read_log[0] != IN_B + 32'h4000) fail($sformatf("%s: first read after the release at %08h", name, memory.read_log[0]));
      if (half_write && (memory.peek(cut_address >> 4) !== cut_data[0] || memory.peek((cut_address >> 4) + 1) !== cut_data[1]))
        fail($sformatf("%s: the write burst cut by the reset landed at %08h after the release", name, cut_address));
    endtask

    // FABRIC RESET ALONE
    task fabric_reset_begin();
      #2.1;
      bus.hresetn = 0;
      bus.hsel = 0;
      bus.htrans = 2'b00;
      bus.hwrite = 0;
    endtask

    task test_reset_fabric();
      stream_t s;
      ahb_op_t ops [$];
      ahb_result_t results [$];
      ahb_result_t r;
      bit [31:0] old_value;
      bit [31:0] value;
      int takes;

      set_memory(100, 100, 100, 100, 100, 2, 6, 2, 6, 0);
      write_random_vectors(40, 9, 1, 7);
      write_exe(0, three_by_three(40, 4));
      write_acc(0, tile_run(IN_A, 64, 4, OUT_A, 64));

      // mid-stream after an odd number of writes; a write in the first cycle after release
      start_stream("stream across fabric reset", 0, 0, 1, 0, s);
      if (ahb_writes % 2 == 0) reg_write(coef_address(255, 0), 32'h0);
      repeat (100) @(posedge bus.hclk);
      if (memory.read_bursts == 0) fail("stream not moving data when the fabric reset comes");
      fabric_reset_begin();
      repeat (3) @(posedge bus.hclk);
      #1.0;
      bus.hresetn = 1;
      ahb_single(op(coef_address(200, 0), 1, 32'h0102_0304), r);
      if (r.error) fail("write in the first cycle after fabric reset got ERROR");
      if (r.waits < 2) fail($sformatf("write in the first cycle after fabric reset took %0d wait states", r.waits));
      model.write_register(coef_address(200, 0), 32'h0102_0304);
      reg_expect(coef_address(200, 0), 32'h0102_0304);
      reg_expect(REG_STATUS, 32'h1, 32'h7);

      // mid-stream after an even number of writes, with a write waiting on the core; then a write
      // in the second cycle after release
      reg_write(coef_address(201, 1), 32'h7777_1111);
      if (ahb_writes % 2 != 0) fail("reset case wants an even write count");
      old_value = model.read_register(coef_address(201, 1));
      fork
        ahb_single(op(coef_address(201, 1), 1, 32'h0A0B_0C0D), r);
        begin
          @(posedge bus.hclk);
          @(posedge bus.hclk);
          fabric_reset_begin();
        end
      join
      repeat (2) @(posedge bus.hclk);
      #1.0;
      bus.hresetn = 1;
      @(posedge bus.hclk);
      #1.0;
      ahb_single(op(coef_address(202, 0), 1, 32'h1111_2222), r);
      if (r.error) fail("write in the second cycle after fabric reset got ERROR");
      model.write_register(coef_address(202, 0), 32'h1111_2222);
      reg_expect(coef_address(202, 0), 32'h1111_2222);
      reg_read(coef_address(201, 1), value);
      if (value != old_value && value != 32'h0A0B_0C0D)
        fail($sformatf("coefficient under a cut write reads %08h, neither old %08h nor new", value, old_value));
      model.write_register(coef_address(201, 1), value);
      reg_write(coef_address(201, 1), 32'h5555_AAAA);
      reg_expect(coef_address(201, 1), 32'h5555_AAAA);

      // the stream goes on and completes
      wait_stream("stream across fabric reset", 1, s);
      finish_stream("stream across fabric reset", 0, s);
      check_registers(0);

      // bus.irq falls in fabric reset and comes back with DONE still set. HSTATUS reads 0 for
      // the two cycles that its synchronizers take after release.
      if (bus.irq !== 1'b1) fail("irq low with DONE and IRQ_DONE_EN");
      fabric_reset_begin();
      repeat (4) @(posedge bus.hclk);
      #1.0;
      bus.hresetn = 1;
      ops = {op(REG_HSTATUS, 0), op(REG_HSTATUS, 0), op(REG_HSTATUS, 0), op(REG_HSTATUS, 0)};
      ahb_run(ops, results);
      foreach (results[i])
        if (results[i].error || results[i].waits != 0) fail($sformatf("HSTATUS read %0d after fabric reset waited or failed", i));
      if (results[0].data != 0 || results[1].data != 0)
        fail($sformatf("HSTATUS %08h and %08h in the first two cycles after fabric reset", results[0].data, results[1].data));
      if (results[2].data[0] != 1 || results[3].data != 32'h3)
        fail($sformatf("HSTATUS %08h and %08h in the third and fourth cycles after fabric reset", results[2].data,
                       results[3].data));
      repeat (6) @(posedge bus.hclk);
      if (bus.irq !== 1'b1) fail("irq does not return after fabric reset with DONE set");
      clear_done(1);

      // idle, odd then even writes, each followed by a fabric reset and a write in the first cycle
      for (int parity = 1; parity >= 0; parity--) begin
        if (ahb_writes % 2 != parity) reg_write(coef_address(255, 2), 32'h0);
        fabric_reset_begin();
        repeat (2) @(posedge bus.hclk);
        #1.0;
        bus.hresetn = 1;
        ahb_single(op(REG_CTRL, 1, ctrl_word(0, 0, 1, parity)), r);
        if (r.error) fail("CTRL write in the first cycle after fabric reset got ERROR");
        if (r.waits < 2) fail($sformatf("CTRL write in the first cycle after fabric reset took %0d wait states", r.waits));
        model.write_register(REG_CTRL, ctrl_word(0, 0, 1, parity));
        ahb_writes++;
        check_registers(0);
        expect_quiet("fabric reset while idle", 1000.0);
      end

      // hresetn falls at each point of a waiting transfer's handshake and is held for the
      // shortest time. The core completes the transfer and its response is dropped, and the
      // transfer in the first cycle after release gets its own response.
      reg_write(coef_address(251, 1), 32'h2468_ACE0);
      reg_write(coef_address(252, 2), 32'h1122_3344);
      for (int delay = 0; delay < 250; delay += 9) begin
        bit [31:0] old_word;
        bit [31:0] new_word;
        bit write;
        write = (delay / 9) % 2;
        old_word = model.read_register(coef_address(251, 1));
        new_word = old_word ^ 32'h0F0F_00FF;
        fork
          ahb_single(op(write ? coef_address(251, 1) : coef_address(252, 2), write, new_word), r);
          begin
            #(delay + 0.7);
            fabric_reset_begin();
          end
        join
        repeat (2) @(posedge bus.hclk);
        #1.0;
        bus.hresetn = 1;
        ops = {op(coef_address(252, 2), 0), op(coef_address(251, 1), 0), op(REG_CTRL, 0)};
        ahb_run(ops, results);
        if (results[0].error || results[0].data != model.read_register(coef_address(252, 2)))
          fail($sformatf("read after a fabric reset %0d ns into a %s: %s %08h", delay, write ? "write" : "read",
                         results[0].error ? "ERROR" : "OKAY", results[0].data));
        if (results[1].error || (results[1].data != old_word && !(write && results[1].data == new_word)))
          fail($sformatf("coefficient reads %08h after a fabric reset %0d ns into a %s (old %08h)", results[1].data,
                         delay, write ? "write" : "read", old_word));
        if (results[2].error || results[2].data != model.ctrl)
          fail($sformatf("CTRL reads %08h after a fabric reset %0d ns into a transfer", results[2].data, delay));
        model.write_register(coef_address(251, 1), results[1].data);
      end
      check_registers(0);

      // hresetn falls in steps of 1 ns over the cycles around the core's take of a coefficient
      // write, while a stream runs, so the write also waits for its issue slot. The word then
      // holds the old or the new value, and its neighbour is untouched.
      write_exe(0, three_by_three(40, 12));
      write_acc(0, tile_run(IN_A, 64, 12, OUT_A, 64));
      start_stream("stream under fabric resets", 0, 0, 1, 0, s);
      repeat (20) @(posedge bus.hclk);
      // The whole vector is written first: a coefficient word that was never written holds
      // whatever the SRAM powered up with, which a netlist simulation draws at random.
      reg_write(coef_address(253, 0), 32'hA5A5_0F0F);
      reg_write(coef_address(253, 2), 32'h0F1E_2D3C);
      reg_write(coef_address(253, 3), 32'h4B5A_6978);
      reg_write(coef_address(253, 1), 32'h3C3C_5A5A);
      takes = bus.fabric_reset_takes;
      for (int step = 0; step <= FABRIC_SWEEP_NS; step++) begin
        old_value = model.read_register(coef_address(253, 1));
        fabric_reset_trial(op(coef_address(253, 1), 1, old_value + 32'h0101_0101 * (step % 7 + 1)),
                           FABRIC_SWEEP_FROM_NS + step, r);
        ops = {op(coef_address(253, 1), 0), op(coef_address(253, 0), 0)};
        ahb_run(ops, results);
        if (results[0].error || results[1].error) fail("read after a fabric reset during a coefficient write got ERROR");
        if (results[0].data != old_value && results[0].data != old_value + 32'h0101_0101 * (step % 7 + 1))
          fail($sformatf("coefficient reads %08h after a fabric reset %0d ns into its write (old %08h)",
                         results[0].data, FABRIC_SWEEP_FROM_NS + step, old_value));
        if (results[1].data != model.read_register(coef_address(253, 0)))
          fail($sformatf("neighbouring coefficient changed to %08h by a write cut by fabric reset", results[1].data));
        model.write_register(coef_address(253, 1), results[0].data);
      end
      require_hits("coefficient writes taken by the core after hresetn fell", bus.fabric_reset_takes - takes);
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      wait_stream("stream under fabric resets", 1, s);
      finish_stream("stream under fabric resets", 0, s);
      clear_done(1);

      // The same for CTRL while idle, where the write may land
      takes = bus.fabric_reset_takes;
      for (int step = 0; step <= FABRIC_SWEEP_NS; step++) begin
        old_value = model.ctrl;
        value = old_value ^ (step % 2 ? 32'h0000_0312 : 32'h0000_0021);
        fabric_reset_trial(op(REG_CTRL, 1, value), FABRIC_SWEEP_FROM_NS + step, r);
        ops = {op(REG_CTRL, 0), op(exe_address(0, 10), 0)};
        ahb_run(ops, results);
        if (results[0].error || results[1].error) fail("read after a fabric reset during a CTRL write got ERROR");
        if (results[0].data != old_value && results[0].data != value)
          fail($sformatf("CTRL reads %08h after a fabric reset %0d ns into its write (old %08h, new %08h)",
                         results[0].data, FABRIC_SWEEP_FROM_NS + step, old_value, value));
        if (results[1].data != model.exe_reg[0][10])
          fail($sformatf("execute descriptor 0 changed to %08h by a CTRL write cut by fabric reset", results[1].data));
        model.write_register(REG_CTRL, results[0].data);
      end
      require_hits("CTRL writes taken by the core after hresetn fell", bus.fabric_reset_takes - takes);
      check_registers(1);
      for (int k = 0; k < 4; k++) reg_expect(coef_address(253, k), model.read_register(coef_address(253, k)));

      // a stream after all that
      write_exe(0, three_by_three(40, 2));
      write_acc(0, tile_run(IN_B, 64, 2, OUT_B, 64));
      run_stream("stream after fabric resets", 0, 0, s);
    endtask

    // One transfer with hresetn falling fall_ns after the transfer starts, 1 ns after an hclk
    // edge, and released after the shortest reset
    task fabric_reset_trial(input ahb_op_t o, input real fall_ns, output ahb_result_t r);
      @(posedge bus.hclk);
      #1.0;
      fork
        ahb_single(o, r);
        begin
          #(fall_ns);
          bus.hresetn = 0;
          bus.hsel = 0;
          bus.htrans = 2'b00;
          bus.hwrite = 0;
        end
      join
      repeat (2) @(posedge bus.hclk);
      #1.0;
      bus.hresetn = 1;
    endtask

    // LIMITS
    task test_limits();
      stream_t s;
      real pct;
      exe_spec_t e;
      acc_spec_t a;
      bit [7:0] c [16];
      logic [127:0] word;
      int expected [4];

      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);

      // Saturation and rounding. Tile: pixels 0 to 31 are 4095, pixels 32 to 63 vary.
      for (int p = 0; p < 32; p++) poke_pixel(IN_A + 2 * p, 4095);
      fill_pixels(IN_A + 64, 32, 0, 4095);
      for (int tap = 0; tap < 25; tap++) begin
        // shift 11: the order of taps decides once a lane saturates
        for (int i = 0; i < 16; i++) begin
          case (i / 4)
            0: c[i] = tap < 17 ? 8'd127 : 8'h80;
            1: c[i] = tap < 8 ? 8'h80 : 8'd127;
            2: c[i] = 8'd127;
            default: c[i] = 8'h80;
          endcase
        end
        write_vector(150 + tap, c);
        // shift 1
        for (int i = 0; i < 16; i++) begin
          case (i / 4)
            0: c[i] = 8'd127;
            1: c[i] = tap == 0 ? 8'd1 : 8'd0;
            2: c[i] = tap == 0 ? 8'd1 : (tap == 1 ? 8'hFF : (tap == 2 ? 8'd1 : 8'd0));
            default: c[i] = 8'h80;
          endcase
        end
        write_vector(180 + tap, c);
        // shift 15
        for (int i = 0; i < 16; i++) begin
          case (i / 4)
            0: c[i] = 8'd127;
            1: c[i] = tap < 17 ? 8'd127 : 8'h80;
            2: c[i] = 8'h80;
            default: c[i] = tap == 0 ? 8'd1 : 8'd0;
          endcase
        end
        write_vector(210 + tap, c);
      end
      // shift 0, on pixels 32 to 47
      for (int i = 0; i < 16; i++) begin
        case (i / 4)
          0: c[i] = 8'd1;
          1: c[i] = 8'd2;
          2: c[i] = 8'hFF;
          default: c[i] = 8'd0;
        endcase
      end
      write_vector(240, c);
      foreach (c[i]) c[i] = (i % 4 == 3) ? 8'd1 : 8'd0;
      write_vector(241, c);

      e = exe_blank();
      e.count = '{0, 24, 0, 0};
      e.coef_stride = '{0, 1, 0, 0};
      e.coef_base = 150;
      e.shift = 11;
      e.next = 1;
      e.last = 0;
      write_exe(0, e);
      e.coef_base = 180;
      e.shift = 1;
      e.next = 2;
      write_exe(1, e);
      e.coef_base = 210;
      e.shift = 15;
      e.next = 3;
      write_exe(2, e);
      e = exe_blank();
      e.count = '{0, 1, 0, 0};
      e.in_base = 32;
      e.coef_base = 240;
      e.coef_stride = '{0, 1, 0, 0};
      e.shift = 0;
      write_exe(3, e);
      a = acc_blank();
      a.fetch_base = IN_A;
      a.fetch_count = '{1, 0, 3, 0};
      a.fetch_stride = '{64, 0, 0, 0};
      a.drain_base = OUT_A;
      a.drain_count = '{0, 0, 3, 0};
      a.drain_stride = '{32, 0, 32, 0};
      write_acc(0, a);
      run_stream("saturation and rounding", 0, 0, s);

      // figures worked out by hand from the rounding rule, checked apart from the model
      expected = '{2048, 2269, 4095, 0};
      for (int g = 0; g < 4; g++) check_lane_group(OUT_A, g, expected[g], "shift 11");
      expected = '{4095, 2048, 2048, 0};
      for (int g = 0; g < 4; g++) check_lane_group(OUT_A + 32, g, expected[g], "shift 1");
      expected = '{256, 128, 0, 0};
      for (int g = 0; g < 4; g++) check_lane_group(OUT_A + 64, g, expected[g], "shift 15");

      // broadcast: every lane takes the same pixel with its own coefficients, from odd P. No lane
      // saturates, so a branch on SAT would only follow from flags that START failed to clear.
      write_random_vectors(20, 9, -30, 90);
      e = exe_blank();
      e.count = '{2, 2, 7, 1};
      e.in_base = 3;
      e.in_stride = '{1, 64, 5, 128};
      e.coef_base = 20;
      e.coef_stride = '{1, 3, 0, 0};
      e.res_stride = '{0, 0, 2, 16};
      e.shift = 10;
      e.broadcast = 1;
      e.br_cond = 1;
      e.br_level = 1;
      write_exe(1, e);
      write_acc(1, tile_run(IN_B, 16, 1, OUT_B, 16));
      run_stream("broadcast", 1, 1, s);

      // 1x1 kernel: every bundle closes a group, so issue runs at half rate. The first stream
      // drains every group and is limited by the write channel. The second writes its 64 groups
      // over 16 result words and drains those, so only the issue rule limits it.
      write_random_vectors(30, 1, 10, 40);
      e = exe_blank();
      e.count = '{0, 0, 7, 7};
      e.in_stride = '{0, 0, 16, 0};
      e.coef_base = 30;
      e.res_stride = '{0, 0, 2, 16};
      e.shift = 4;
      e.tiles = 5;
      write_exe(2, e);
      write_acc(2, tile_run(IN_C, 4, 6, OUT_C, 64));
      run_stream("1x1 kernel", 2, 2, s);
      e.res_stride = '{0, 0, 2, 0};
      write_exe(2, e);
      write_acc(2, tile_run(IN_C, 4, 6, OUT_C + 32'h4000, 8));
      run_stream("1x1 kernel issue", 2, 2, s);
      pct = 100.0 * s.bundles / s.cycles;
      $display("FIGURE pointwise_issue_pct %0.2f", pct);
      if (pct > 50.5 || pct < 40.0)
        fail($sformatf("1x1 kernel issues in %0.2f%% of cycles, expected near 50%%", pct));

      // The same kernel under write stalls: execute comes back to each result slot while the
      // drain of that slot lags far behind.
      set_memory(100, 25, 25, 100, 60, 2, 2, 2, 20, 0);
      e.res_stride = '{0, 0, 2, 16};
      write_exe(2, e);
      write_acc(2, tile_run(IN_C, 4, 6, OUT_C + 32'h8000, 64));
      run_stream("1x1 kernel under write stalls", 2, 2, s);
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);

      // Rounding at every shift: two taps on random pixels, with coefficients that keep most
      // results inside 0 to 4,095.
      fill_pixels(IN_A + 32'h1_0000, 4 * 256, 0, 4095);
      for (int pass = 0; pass < 4; pass++) begin
        for (int n = 0; n < 4; n++) begin
          int shift;
          shift = 4 * pass + n;
          for (int v = 0; v < 2; v++) begin
            foreach (c[i]) c[i] = 8'(rng.range(shift == 0 ? 0 : 1, shift > 8 ? 127 : (shift == 0 ? 1 : 1 << (shift - 1))));
            write_vector(112 + 2 * n + v, c);
          end
          e = exe_blank();
          e.count = '{1, 0, 7, 0};
          e.in_base = 2 * rng.range(0, 7);
          e.in_stride = '{1, 0, 16, 0};
          e.coef_base = 112 + 2 * n;
          e.coef_stride = '{1, 0, 0, 0};
          e.res_stride = '{0, 0, 2, 0};
          e.shift = shift;
          e.next = (n + 1) % 4;
          e.last = n == 3;
          write_exe(n, e);
        end
        a = tile_run(IN_A + 32'h1_0000, 8, 4, OUT_A + 32'h1_0000 + 32'h1000 * pass, 8);
        write_acc(0, a);
        run_stream($sformatf("rounding at shifts %0d to %0d", 4 * pass, 4 * pass + 3), 0, 0, s);
      end

      // window edge: groups start 12 pixels apart, on odd P below 16 lanes, and the widest
      // filter reaches window offset 31
      begin
        int parity;
        int taps;
        parity = (lanes == 16) ? 0 : 1;
        taps = 32 - parity - (lanes - 1);
        write_random_vectors(60, taps * 2, -20, 60);
        e = exe_blank();
        e.count = '{taps - 1, 1, 9, 0};
        e.in_base = parity;
        e.in_stride = '{1, 128, 12, 0};
        e.coef_base = 60;
        e.coef_stride = '{1, taps, 0, 0};
        e.res_stride = '{0, 0, 2, 0};
        e.shift = 10;
        write_exe(3, e);
        write_acc(3, tile_run(IN_D, 16, 1, OUT_D, 10));
        run_stream("window edge", 3, 3, s);
      end

      // Odd starts: 5x5 groups from column 1, then a one-column kernel from odd P. At 16 lanes
      // each bundle at level-0 index 0 takes a preload cycle first, which BUNDLES leaves out.
      fill_pixels(IN_B + 32'h4000, 1024, 0, 4095);
      write_random_vectors(70, 25, -20, 60);
      e = exe_blank();
      e.count = '{4, 4, 5, 0};
      e.in_base = 1;
      e.in_stride = '{1, 128, 16, 0};
      e.coef_base = 70;
      e.coef_stride = '{1, 5, 0, 0};
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 9;
      write_exe(1, e);
      write_acc(1, tile_run(IN_B + 32'h4000, 32, 1, OUT_B + 32'h4000, 6));
      run_stream("5x5 groups from column 1", 1, 1, s);
      if (model.preloads != (lanes == 16 ? 30 : 0))
        fail($sformatf("5x5 groups from column 1: the model counts %0d preloads", model.preloads));

      write_random_vectors(96, 5, -20, 80);
      e = exe_blank();
      e.count = '{0, 4, 15, 1};
      e.in_base = 3;
      e.in_stride = '{0, 256, 16, 256};
      e.coef_base = 96;
      e.coef_stride = '{0, 1, 0, 0};
      e.res_stride = '{0, 0, 2, 32};
      e.shift = 8;
      e.tiles = 1;
      write_exe(1, e);
      write_acc(1, tile_run(IN_D + 32'h4000, 64, 2, OUT_D + 32'h4000, 32));
      run_stream("one-column kernel from odd P", 1, 1, s);
      pct = 100.0 * s.bundles / s.cycles;
      $display("bench: one-column kernel from odd P issues in %0.2f%% of cycles", pct);
      if (model.preloads != (lanes == 16 ? s.bundles : 0))
        fail($sformatf("one-column kernel from odd P: the model counts %0d preloads for %0d bundles", model.preloads,
                       s.bundles));

      // Windows past pixel 2,047 wrap to pixel 0 of the slot. BR_COND 3 is tested at every level-0
      // end and never taken. The drain loop takes one result tile of two, so the second is
      // returned unwritten.
      write_random_vectors(100, 8, -20, 60);
      e = exe_blank();
      e.count = '{3, 1, 3, 0};
      e.in_base = 2024;
      e.in_stride = '{1, 16, 16, 0};
      e.coef_base = 100;
      e.coef_stride = '{1, 4, 0, 0};
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 9;
      e.tiles = 1;
      e.br_cond = 3;
      write_exe(0, e);
      a = tile_run(IN_A + 32'h8000, 64, 2, OUT_A + 32'h8000, 4);
      a.drain_count[2] = 0;
      write_acc(0, a);
      run_stream("window wrap", 0, 0, s);
      if (model.unwritten != 1 || model.branch_tests != 2 * 8)
        fail("window wrap case does not test the branch or return a tile unwritten");
    endtask

    task check_lane_group(input bit [31:0] burst, input int group, input int expected, input string what);
      logic [127:0] data;
      int lane;
      for (int k = 0; k < 4; k++) begin
        lane = 4 * group + k;
        if (lane >= lanes) continue;
        data = memory.peek((burst >> 4) + lane / 8);
        if (data[16 * (lane % 8) +: 12] != expected)
          fail($sformatf("%s: lane %0d gives %0d, the rounding rule gives %0d", what, lane,
                         data[16 * (lane % 8) +: 12], expected));
      end
    endtask

    // RANDOM STREAMS
    // Each stream draws execute and access descriptors within the descriptor rules, the
    // AXI latencies and stalls, and sometimes a branch or an in-place pass. A draw that the model
    // finds outside the rules is drawn again.
    task random_exe(input int tiles, input int bursts, output exe_spec_t e, output int words);
      int span;
      int taps;
      int tries;
      for (tries = 0; tries < 200; tries++) begin
        e = exe_blank();
        e.count[0] = rng.range(0, 5);
        e.count[1] = rng.range(0, 4);
        e.count[2] = rng.range(0, 7);
        e.count[3] = rng.range(0, 2);
        if ((e.count[2] + 1) * (e.count[3] + 1) > 40) continue;
        e.in_stride[0] = rng.chance(85) ? 1 : rng.range(0, 2);
        e.in_stride[1] = 16 * rng.range(1, 8);
        e.in_stride[2] = rng.range(1, 20);
        e.in_stride[3] = 16 * rng.range(0, 16);
        e.broadcast = rng.chance(15);
        e.in_base = rng.range(0, 40);
        span = e.in_base + e.count[0] * e.in_stride[0] + e.count[1] * e.in_stride[1] +
               e.count[2] * e.in_stride[2] + e.count[3] * e.in_stride[3] + 32;
        if (span > bursts * 32) continue;
        if (e.count[0] * e.in_stride[0] + 1 + lanes > 32) continue;
        taps = (e.count[0] + 1) * (e.count[1] + 1);
        e.coef_base = rng.range(0, 255);
        e.coef_stride = '{1, e.count[0] + 1, rng.chance(30) ? taps : 0, 0};
        e.res_base = 2 * rng.range(0, 4);
        e.res_stride = '{0, 0, 2, 2 * (e.count[2] + 1)};
        words = e.res_base + 2 * (e.count[2] + 1) * (e.count[3] + 1);
        if (words > 128) continue;
        e.shift = $clog2(taps * 40) + rng.range(-1, 2);
        if (e.shift > 15) e.shift = 15;
        if (e.shift < 0) e.shift = 0;
        e.tiles = tiles - 1;
        break;
      end
      if (tries == 200) fail("no execute descriptor drawn within the rules");
    endtask

    // Lane 0 draws from its own range, so that a branch on its sign can go either way.
    task random_vectors_for(input exe_spec_t e, input int lane0_low = -40, input int lane0_high = 100);
      bit used [256];
      bit [7:0] c [16];
      int v;
      foreach (used[i]) used[i] = 0;
      for (int i3 = 0; i3 <= e.count[3]; i3++)
        for (int i2 = 0; i2 <= e.count[2]; i2++)
          for (int i1 = 0; i1 <= e.count[1]; i1++)
            for (int i0 = 0; i0 <= e.count[0]; i0++) begin
              v = (e.coef_base + i0 * e.coef_stride[0] + i1 * e.coef_stride[1] + i2 * e.coef_stride[2] +
                   i3 * e.coef_stride[3]) & 255;
              used[v] = 1;
            end
      foreach (used[v]) begin
        if (!used[v] || (model.coef_known[v][0] && model.coef_known[v][1] && model.coef_known[v][2] &&
                         model.coef_known[v][3] && rng.chance(70))) continue;
        foreach (c[i]) c[i] = 8'(rng.range(-40, 100));
        c[0] = 8'(rng.range(lane0_low, lane0_high));
        write_vector(v, c);
      end
    endtask

    function acc_spec_t random_acc(bit [31:0] in_address, int bursts, int tiles,
                                   bit [31:0] out_address, int drains);
      acc_spec_t a;
      a = tile_run(in_address, bursts, tiles, out_address, drains);
      if (bursts % 4 == 0 && rng.chance(40)) begin
        a.fetch_count = '{3, bursts / 4 - 1, tiles - 1, 0};
        a.fetch_stride = '{64, 512, 512 * (bursts / 4), 0};
      end
      if (rng.chance(40)) begin
        a.fetch_count[3] = a.fetch_count[2];
        a.fetch_count[2] = 0;
        a.fetch_stride[3] = a.fetch_stride[2] + 4096 * rng.range(0, 1);
      end

      // drain rows with a gap between them, and tiles stepped at level 2 or 3
      if (drains % 2 == 0 && rng.chance(50)) begin
        a.drain_count[0] = drains / 2 - 1;
        a.drain_count[1] = 1;
        a.drain_stride[1] = 32 * (drains / 2 + rng.range(1, 8));
      end
      a.drain_stride[2] = a.drain_stride[1] * a.drain_count[1] + 32 * (a.drain_count[0] + 1 + rng.range(0, 8));
      if (rng.chance(40)) begin
        a.drain_count[3] = a.drain_count[2];
        a.drain_count[2] = 0;
        a.drain_stride[3] = a.drain_stride[2];
      end
      return a;
    endfunction

    // Runs the model on a draw without touching CTRL; 1 when the draw keeps to the rules
    function bit trial(bit [31:0] control);
      bit [31:0] saved;
      saved = model.ctrl;
      model.ctrl = control;
      model.image = memory.store;
      model.unknown.delete();
      model.run();
      model.ctrl = saved;
      return model.errors.size() == 0;
    endfunction

    task test_random();
      stream_t s;
      exe_spec_t e;
      exe_spec_t e2;
      acc_spec_t a;
      int kind;
      int bursts;
      int tiles;
      int tiles2;
      int words;
      int words2;
      int drains;
      int order [4];
      int attempt;
      bit [31:0] in_address;
      bit [31:0] out_address;

      for (int stream = 0; stream < 24; stream++) begin
        set_memory(rng.range(30, 100), rng.range(30, 100), rng.range(30, 100), rng.range(40, 100),
                   rng.range(30, 100), 1, rng.range(1, 30), 1, rng.range(1, 30), rng.chance(30));
        memory.rlast_noise = rng.chance(30);
        kind = stream % 3;
        order = '{0, 1, 2, 3};
        for (int i = 3; i > 0; i--) begin
          int j;
          int t;
          j = rng.range(0, i);
          t = order[i];
          order[i] = order[j];
          order[j] = t;
        end
        for (attempt = 0; attempt < 20; attempt++) begin
          in_address = 32'h0100_0000 + 32'h1_0000 * stream + 64 * rng.range(0, 63);
          out_address = 32'h0200_0000 + 32'h1_0000 * stream + 32 * rng.range(0, 63);
          bursts = 8 * rng.range(1, 8);
          tiles = rng.range(1, 3);
          random_exe(tiles, bursts, e, words);
          drains = (words + 1) / 2 + rng.range(0, 2);
          if (drains > 64) drains = 64;
          if (kind == 1) random_vectors_for(e, -60, 60);
          else random_vectors_for(e);
          if (kind == 0) begin
            // one plain descriptor
            e.last = 1;
            write_exe(order[0], e);
            write_acc(order[1], random_acc(in_address, bursts, tiles, out_address, drains));
          end else begin
            // a second descriptor, reached by a branch or entered in place
            tiles2 = rng.range(1, 2);
            random_exe(tiles2, bursts, e2, words2);
            random_vectors_for(e2);
            e2.last = 1;
            if (kind == 1) begin
              e.br_cond = 2;
              e.br_level = rng.range(0, 2);
              e.br_exe = order[2];
              e.steer_acc = order[3];
              e.last = 1;
              write_acc(order[1], random_acc(in_address, bursts, tiles, out_address, drains));
              write_acc(order[3], random_acc(in_address + 32'h8000, bursts, tiles2, out_address + 32'h8000,
                                             (words2 + 1) / 2 > drains ? (words2 + 1) / 2 : drains));
            end else begin
              // the in-place pass reads back what the first pass wrote
              e.next = order[2];
              e.last = 0;
              e2.in_place = 1;
              e2.steer_acc = order[3];
              a = tile_run(in_address, bursts, tiles, out_address, drains);
              write_acc(order[1], a);
              a = tile_run(out_address, bursts, tiles2, out_address + 32'h8000, (words2 + 1) / 2);
              write_acc(order[3], a);
            end
            write_exe(order[0], e);
            write_exe(order[2], e2);
          end
          if (trial(ctrl_word(order[1], order[0], 1, 0))) break;
          $display("bench: random stream %0d draw %0d redrawn: %s", stream, attempt, model.errors[0]);
        end
        if (attempt == 20) fail("no random stream drawn within the rules");
        run_stream($sformatf("random stream %0d (kind %0d)", stream, kind), order[1], order[0], s);
      end
    endtask

    // COUNTEREXAMPLES OF THE PROTOCOL MODELS
    // Each case follows one trace of a deliberately wrong model (MC-1 to MC-10 of the
    // protocol model check), and each stream is checked against the reference model.
    task mc_branch_setup(input int branch_group, input bit [31:0] in_address);
      exe_spec_t e;
      bit [7:0] c [16];
      for (int tap = 0; tap < 25; tap++) begin
        foreach (c[i]) c[i] = 8'(rng.range(0, 20));
        c[0] = (tap == 0) ? 8'hFF : 8'h00;
        write_vector(100 + tap, c);
      end
      for (int t = 0; t < 2; t++)
        for (int g = 0; g < 14; g++)
          poke_pixel(in_address + t * 2048 + 2 * ((g / 7) * 128 + (g % 7) * 16),
                     (t == 0 && g == branch_group) ? 100 + g : 0);
      e = branch_geometry(100, 6);
      e.tiles = 1;
      e.br_cond = 2;
      e.br_level = 1;
      e.br_exe = 1;
      e.steer_acc = 1;
      write_exe(0, e);
      write_acc(0, tile_run(in_address, 32, 2, OUT_A, 14));
      write_random_vectors(130, 9, 0, 25);
      e = exe_blank();
      e.count = '{2, 2, 4, 0};
      e.in_stride = '{1, 128, 16, 0};
      e.coef_base = 130;
      e.coef_stride = '{1, 3, 0, 0};
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 6;
      e.tiles = 1;
      write_exe(1, e);
      write_acc(1, tile_run(IN_B, 32, 2, OUT_B, 14));
    endtask

    int restart_read;              // read burst that starts the restarted fetch

    // Runs the branch stream with read burst hold (one of tile 1's fill) held until hold_offset
    // cycles after the first arvalid, or not held when hold is negative. Returns the steer's
    // cycle after the first arvalid, from the restarted read and RECOVERY.
    task mc_branch_run(input string name, input int hold, input int hold_offset, input bit axi_error,
                       output longint steer_cycle, output stream_t s);
      int polls;
      memory.hold_burst = hold;
      memory.hold_until = 64'h7FFF_FFFF_FFFF;
      start_stream(name, 0, 0, 1, 0, s);
      polls = 0;
      while (memory.read_cycles.size() == 0) begin
        @(posedge bus.clk);
        polls++;
        if (polls > 2000) fail({name, ": no read after START"});
      end
      memory.hold_until = memory.read_cycles[0] + hold_offset;
      wait_stream(name, 1, s);
      finish_stream(name, axi_error, s);
      clear_done(1);
      memory.hold_burst = -1;
      memory.rresp_error_burst = -1;
      restart_read = -1;
      foreach (memory.read_log[j]) begin
        if (memory.read_log[j] == IN_B) begin
          restart_read = j;
          break;
        end
      end
      if (restart_read < 32) fail($sformatf("%s: no restarted fetch after tile 0", name));
      if (s.recovery < 1 || s.recovery > 6) fail($sformatf("%s: RECOVERY %0d, expected 1 to 6", name, s.recovery));
      steer_cycle = memory.read_cycles[restart_read] - s.recovery - memory.read_cycles[0];
      $display("bench: %s: steer at cycle %0d, restart at read burst %0d%s", name, steer_cycle, restart_read,
               hold >= 0 ? $sformatf(", read burst %0d held to cycle %0d", hold, hold_offset) : "");
    endtask

    task test_mc();
      stream_t s;
      exe_spec_t e;
      acc_spec_t a;
      bit [7:0] c [16];
      longint steer_cycle;
      longint base;
      longint held;

      // MC-10 and MC-7: branch at the end of the first group while tile 1's fill is still
      // owed; its data is held 20 cycles past the steer, and the restart may not wait for it.
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);
      mc_branch_setup(0, IN_A);
      mc_branch_run("MC-10 calibration", -1, 0, 0, steer_cycle, s);
      held = steer_cycle + 20;

      // The held burst is dropped, and its read error still sets AXI_ERR.
      memory.rresp_error_burst = 32;
      mc_branch_run("MC-10 held fill", 32, int'(held), 1, steer_cycle, s);
      if (restart_read <= 32) fail("MC-10: tile 1's fill was not requested before the steer");
      if (memory.read_cycles[restart_read] - memory.read_cycles[0] >= held)
        fail("MC-10: the restarted arvalid waits for the held beats");

      // MC-4: tile 1's last beats land on the steer's cycle and the cycles around it
      mc_branch_setup(9, IN_C);
      mc_branch_run("MC-4 calibration", -1, 0, 0, steer_cycle, s);
      if (restart_read != 64) fail("MC-4: tile 1 was not fully requested before the steer");
      base = steer_cycle;
      for (int offset = -8; offset <= 4; offset++)
        mc_branch_run($sformatf("MC-4 fill lands at steer %0d", offset), 63, int'(base) + offset, 0, steer_cycle, s);

      // MC-5, MC-1: one tile, then an in-place descriptor re-reading its results while awready
      // is held low, so the result tile still waits in out_ready when the steer comes
      set_memory(100, 100, 100, 100, 100, 2, 4, 2, 4, 1);
      write_random_vectors(40, 9, 1, 7);
      write_random_vectors(50, 3, 8, 16);
      e = three_by_three(40, 1);
      e.next = 1;
      e.last = 0;
      write_exe(2, e);
      write_acc(2, tile_run(IN_A, 64, 1, OUT_C, 64));
      e = exe_blank();
      e.count = '{2, 0, 14, 3};
      e.in_stride = '{1, 0, 16, 256};
      e.coef_base = 50;
      e.coef_stride = '{1, 0, 0, 0};
      e.res_stride = '{0, 0, 2, 30};
      e.shift = 5;
      e.tiles = 1;
      e.in_place = 1;
      e.steer_acc = 3;
      write_exe(1, e);
      a = acc_blank();
      a.fetch_base = OUT_C;
      a.fetch_count = '{31, 0, 1, 0};
      a.fetch_stride = '{64, 0, 2048, 0};
      a.drain_base = OUT_D;
      a.drain_count = '{59, 0, 1, 0};
      a.drain_stride = '{32, 0, 1920, 0};
      write_acc(3, a);
      memory.aw_ready_pct = 0;
      start_stream("MC-1 writes held", 2, 2, 1, 0, s);
      repeat (600) @(posedge bus.hclk);
      memory.aw_ready_pct = 100;
      wait_stream("MC-1 writes held", 1, s);
      finish_stream("MC-1 writes held", 0, s);
      clear_done(1);

      // MC-2: every write issued, each response 30 cycles late
      set_memory(100, 100, 100, 100, 100, 2, 4, 30, 30, 1);
      run_stream("MC-2 late responses", 2, 2, s);

      // MC-3: the steer finds the drain part way through the tile
      set_memory(100, 100, 15, 100, 100, 2, 4, 2, 6, 1);
      run_stream("MC-3 steer during the drain", 2, 2, s);

      // MC-6: tile 0 ends, tile 1 branches after its first group into an in-place descriptor
      // that re-reads tile 0's results, so two steers follow each other
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 1);
      for (int tap = 0; tap < 25; tap++) begin
        foreach (c[i]) c[i] = 8'(rng.range(0, 20));
        c[0] = (tap == 0) ? 8'hFF : 8'h00;
        write_vector(100 + tap, c);
      end
      for (int t = 0; t < 3; t++)
        for (int g = 0; g < 14; g++)
          poke_pixel(IN_D + t * 2048 + 2 * ((g / 7) * 128 + (g % 7) * 16), (t == 1 && g == 0) ? 300 : 0);
      e = branch_geometry(100, 6);
      e.tiles = 2;
      e.br_cond = 2;
      e.br_level = 1;
      e.br_exe = 3;
      e.steer_acc = 2;
      write_exe(0, e);
      write_acc(0, tile_run(IN_D, 32, 3, OUT_A, 14));
      write_acc(2, tile_run(IN_B, 32, 1, OUT_B, 14));
      write_random_vectors(50, 3, 8, 16);
      e = exe_blank();
      e.count = '{2, 0, 6, 0};
      e.in_stride = '{1, 0, 16, 0};
      e.coef_base = 50;
      e.coef_stride = '{1, 0, 0, 0};
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 5;
      e.tiles = 0;
      e.in_place = 1;
      e.steer_acc = 1;
      write_exe(3, e);
      write_acc(1, tile_run(OUT_A, 8, 1, OUT_D, 14));
      run_stream("MC-6 branch into in-place", 0, 0, s);
      if (model.steers != 2) fail("MC-6 case did not steer twice");

      // A branch in tile 0 into the in-place descriptor: nothing to drain, so RECOVERY holds
      for (int t = 0; t < 3; t++)
        poke_pixel(IN_D + t * 2048, t == 0 ? 300 : 0);
      poke_pixel(IN_D + 2048, 0);
      run_stream("branch into in-place in tile 0", 0, 0, s);
      if (model.steers != 2) fail("branch into in-place case did not steer twice");
      if (s.recovery < 1 || s.recovery > 6) fail($sformatf("RECOVERY %0d after the in-place steer, expected 1 to 6", s.recovery));

      // MC-9 and MC-8: tiles of two 1x1 groups, the next tile waiting
      set_memory(100, 100, 100, 100, 100, 2, 2, 2, 2, 0);
      write_random_vectors(30, 1, 10, 40);
      e = exe_blank();
      e.count = '{0, 0, 1, 0};
      e.in_stride = '{0, 0, 16, 0};
      e.coef_base = 30;
      e.res_stride = '{0, 0, 2, 0};
      e.shift = 4;
      e.tiles = 19;
      write_exe(2, e);
      write_acc(2, tile_run(IN_A, 1, 20, OUT_A, 2));
      run_stream("MC-9 two-group tiles", 2, 2, s);
    endtask

    // MAIN
    task run();
      bring_up();
      case (test)
        "workload":     test_workload();
        "idle":         test_idle();
        "branch":       test_branch();
        "inplace":      test_inplace();
        "axi":          test_axi();
        "ahb":          test_ahb();
        "reset_core":   test_reset_core();
        "reset_fabric": test_reset_fabric();
        "limits":       test_limits();
        "random":       test_random();
        "mc":           test_mc();
        default:        fail({"unknown test ", test});
      endcase
      repeat (10) @(posedge bus.hclk);
      if (bus.probes) begin
        $display("bench: probes: %0d token races, %0d branches with a tile queued and %0d draining", bus.token_races,
                 bus.steers_tile_queued, bus.steers_tile_draining);
        $display("bench: probes: %0d refills, %0d drain holds, %0d takes, %0d in fabric reset", bus.refills,
                 bus.drain_open_holds, bus.takes, bus.fabric_reset_takes);
      end
      if (timing != null) $display("bench: AHB timing: %s", timing.summary());
      if (!failed) begin
        $display("bench: %s finished at %0d ns", test, $time);
        $display("BENCH PASS");
      end
      $finish;
    endtask
  endclass

endpackage
