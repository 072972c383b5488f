`timescale 1ns/1ps

package ssq_ref_pkg;

  // REGISTER MAP
  localparam bit [15:0] REG_ID       = 16'h0000;
  localparam bit [15:0] REG_CTRL     = 16'h0004;
  localparam bit [15:0] REG_START    = 16'h0008;
  localparam bit [15:0] REG_STATUS   = 16'h000C;
  localparam bit [15:0] REG_CYCLES   = 16'h0010;
  localparam bit [15:0] REG_BUNDLES  = 16'h0014;
  localparam bit [15:0] REG_STEERS   = 16'h0018;
  localparam bit [15:0] REG_RECOVERY = 16'h001C;
  localparam bit [15:0] REG_HSTATUS  = 16'h0020;
  localparam bit [15:0] ACC_BASE     = 16'h0100;
  localparam bit [15:0] EXE_BASE     = 16'h0200;
  localparam bit [15:0] COEF_BASE    = 16'h1000;

  localparam int ACC_WORDS = 13;
  localparam int EXE_WORDS = 11;

  localparam int ACC_MAX = 8388607;
  localparam int ACC_MIN = -8388608;

  function automatic bit [15:0] acc_address(int n, int word);
    return ACC_BASE + 16'(n * 64 + word * 4);
  endfunction

  function automatic bit [15:0] exe_address(int n, int word);
    return EXE_BASE + 16'(n * 64 + word * 4);
  endfunction

  function automatic bit [15:0] coef_address(int vector, int word);
    return COEF_BASE + 16'(vector * 16 + word * 4);
  endfunction

  // Fields that a register stores; address bits that a field ignores read 0
  function automatic bit [31:0] acc_mask(int word);
    if (word == 0) return 32'hFFFF_FFC0;
    if (word >= 2 && word <= 5) return 32'h0000_FFC0;
    if (word == 6) return 32'hFFFF_FFE0;
    if (word >= 8 && word <= 11) return 32'h0000_FFE0;
    if (word == 12) return 32'h0000_0013;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit [31:0] exe_mask(int word);
    case (word)
      1: return 32'h0000_07FF;
      2, 3, 4, 5: return 32'h0000_0FFF;
      6: return 32'h0000_00FF;
      8: return 32'h0000_007F;
      10: return 32'h0FFF_FF1F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit register_mapped(bit [15:0] address);
    if (address[1:0] != 0) return 0;
    if (address <= REG_HSTATUS) return 1;
    if (address >= ACC_BASE && address < ACC_BASE + 16'h100) return address[5:2] < ACC_WORDS;
    if (address >= EXE_BASE && address < EXE_BASE + 16'h100) return address[5:2] < EXE_WORDS;
    if (address >= COEF_BASE && address < COEF_BASE + 16'h1000) return 1;
    return 0;
  endfunction

  // INITIAL MEMORY IMAGE
  // Every beat that nobody wrote reads as a hash of its address. Bits 15:12 of each pixel
  // carry noise on purpose, because the engine must ignore them.
  function automatic logic [127:0] initial_beat(int unsigned beat);
    logic [127:0] data;
    bit [31:0] h;
    for (int k = 0; k < 8; k++) begin
      h = beat * 32'h9E37_79B1 + 32'(k) * 32'h85EB_CA77 + 32'h1234_5678;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      data[16*k +: 16] = h[15:0];
    end
    return data;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // Kept apart from $urandom, so a run repeats exactly from its seed.
  class ssq_rng;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 32'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // DESCRIPTORS FROM ABSOLUTE STRIDES
  // The engine takes incremental steps, so each level's step also rewinds the levels below.
  // A level that runs once never steps, and its step is left 0.
  typedef struct {
    bit [31:0] fetch_base;
    int fetch_count [4];
    int fetch_stride [4];
    bit [31:0] drain_base;
    int drain_count [4];
    int drain_stride [4];
    int next;
    bit last;
  } acc_spec_t;

  typedef struct {
    int count [4];
    int in_base;
    int in_stride [4];
    int coef_base;
    int coef_stride [4];
    int res_base;
    int res_stride [4];
    int shift;
    bit broadcast;
    int tiles;
    int next;
    bit last;
    bit in_place;
    int br_level;
    int br_cond;
    int br_exe;
    int steer_acc;
  } exe_spec_t;

  function automatic int incremental(int count [4], int stride [4], int level);
    int step;
    if (count[level] == 0) return 0;
    step = stride[level];
    for (int l = 0; l < level; l++) step -= count[l] * stride[l];
    return step;
  endfunction

  function automatic bit [31:0] pack_counts(int count [4]);
    bit [31:0] word;
    for (int l = 0; l < 4; l++) word[8*l +: 8] = 8'(count[l]);
    return word;
  endfunction

  function automatic void acc_words(acc_spec_t s, output bit [31:0] words [ACC_WORDS]);
    words[0] = s.fetch_base;
    words[1] = pack_counts(s.fetch_count);
    for (int l = 0; l < 4; l++) words[2 + l] = 32'(16'(incremental(s.fetch_count, s.fetch_stride, l)));
    words[6] = s.drain_base;
    words[7] = pack_counts(s.drain_count);
    for (int l = 0; l < 4; l++) words[8 + l] = 32'(16'(incremental(s.drain_count, s.drain_stride, l)));
    words[12] = {27'b0, s.last, 2'b0, 2'(s.next)};
  endfunction

  function automatic void exe_words(exe_spec_t s, output bit [31:0] words [EXE_WORDS]);
    words[0] = pack_counts(s.count);
    words[1] = 32'(11'(s.in_base));
    for (int l = 0; l < 4; l++) words[2 + l] = 32'(12'(incremental(s.count, s.in_stride, l)));
    words[6] = 32'(8'(s.coef_base));
    words[7] = 0;
    for (int l = 0; l < 4; l++) words[7][8*l +: 8] = 8'(incremental(s.count, s.coef_stride, l));
    words[8] = 32'(7'(s.res_base));
    words[9] = 0;
    for (int l = 0; l < 4; l++) words[9][8*l +: 8] = 8'(incremental(s.count, s.res_stride, l));
    words[10] = {4'b0, 2'(s.steer_acc), 2'(s.br_exe), 2'(s.br_cond), 2'(s.br_level), s.in_place,
                 s.last, 2'(s.next), 8'(s.tiles), 3'b0, s.broadcast, 4'(s.shift)};
  endfunction

  function automatic acc_spec_t acc_blank();
    acc_spec_t s;
    s.fetch_base = 0;
    s.drain_base = 0;
    for (int l = 0; l < 4; l++) begin
      s.fetch_count[l] = 0;
      s.fetch_stride[l] = 0;
      s.drain_count[l] = 0;
      s.drain_stride[l] = 0;
    end
    s.next = 0;
    s.last = 1;
    return s;
  endfunction

  function automatic exe_spec_t exe_blank();
    exe_spec_t s;
    for (int l = 0; l < 4; l++) begin
      s.count[l] = 0;
      s.in_stride[l] = 0;
      s.coef_stride[l] = 0;
      s.res_stride[l] = 0;
    end
    s.in_base = 0;
    s.coef_base = 0;
    s.res_base = 0;
    s.shift = 0;
    s.broadcast = 0;
    s.tiles = 0;
    s.next = 0;
    s.last = 1;
    s.in_place = 0;
    s.br_level = 0;
    s.br_cond = 0;
    s.br_exe = 0;
    s.steer_acc = 0;
    return s;
  endfunction

  // AXI MEMORY STATE
  // Shared by the memory module, which serves the port, and the bench, which sets it up and
  // reads its logs.
  class ssq_mem_state;
    int ar_ready_pct = 100;
    int aw_ready_pct = 100;
    int w_ready_pct = 100;
    int r_valid_pct = 100;
    int b_valid_pct = 100;
    int read_latency_min = 2;
    int read_latency_max = 2;
    int write_latency_min = 2;
    int write_latency_max = 2;
    bit reads_first = 0;                // writes land only with their response
    int rresp_error_burst = -1;
    int rid_error_burst = -1;
    int bresp_error_burst = -1;
    int bid_error_burst = -1;
    ssq_rng rng;

    logic [127:0] store [int unsigned];
    int read_bursts;
    int write_bursts;
    bit [31:0] read_log [$];
    bit [31:0] write_log [$];
    logic [127:0] write_data_log [$];
    longint read_cycles [$];            // cycle of each read burst's first arvalid
    longint response_cycles [$];        // cycle of each write burst's response
    int hold_burst = -1;                // read burst whose data waits until hold_until
    int hold_beats = 0;                 // beats of that burst sent before the wait
    longint hold_until = 0;
    bit w_half_stop = 0;                // wready stays low after the first beat of a burst
    bit rlast_noise = 0;                // rlast drawn at random, since the manager ignores it
    bit [31:0] epoch_first [$];         // first read burst after each steer of the stream
    bit epoch_exact;                    // 0 when those bursts cannot be told from older reads
    int epoch;
    int read_epoch [$];                 // epoch of each read burst
    longint cycle;
    longint last_valid_cycle;
    bit core_ready;                     // HSTATUS.CORE_READY seen since the last core reset
    int resets;                         // core resets seen
    int discarded_reads;                // read bursts discarded by core resets
    int discarded_write_beats;          // beats of half-sent write bursts discarded
    int discarded_responses;
    int hazards;                        // reads presented before an overlapping write's response
    int reads_open;                     // read bursts accepted and not fully returned
    int read_head;                      // number of the oldest of them
    int read_beats_sent;                // its beats already returned
    bit write_half_sent;                // one beat of a write burst taken, not the other
    int responses_open;                 // write bursts complete and not answered
    bit [31:0] cut_write_address;       // the half-sent burst of the last core reset
    bit cut_write_known;
    int errors;
    string first_error;

    function new();
      rng = new(1);
      cycle = 0;
      errors = 0;
      last_valid_cycle = 0;
      resets = 0;
      discarded_reads = 0;
      discarded_write_beats = 0;
      discarded_responses = 0;
      hazards = 0;
      reads_open = 0;
      read_head = -1;
      read_beats_sent = 0;
      write_half_sent = 0;
      responses_open = 0;
      cut_write_known = 0;
      clear_logs();
    endfunction

    function void clear_logs();
      read_bursts = 0;
      write_bursts = 0;
      read_log = {};
      write_log = {};
      write_data_log = {};
      read_cycles = {};
      response_cycles = {};
      epoch_first = {};
      epoch_exact = 1;
      epoch = 0;
      read_epoch = {};
    endfunction

    // A read burst at the first address of a later steer's fetch starts that steer's epoch.
    function void classify_read(bit [31:0] address);
      if (!epoch_exact) return;
      for (int k = epoch; k < epoch_first.size(); k++) begin
        if (address == epoch_first[k]) begin
          epoch = k + 1;
          return;
        end
      end
    endfunction

    function void protocol_error(string text);
      if (errors == 0) first_error = text;
      errors++;
      if (errors <= 10) $display("AXI CHECK at %0t: %s", $time, text);
    endfunction

    function logic [127:0] peek(int unsigned beat);
      if (store.exists(beat)) return store[beat];
      return initial_beat(beat);
    endfunction

    function void poke(int unsigned beat, logic [127:0] data);
      store[beat] = data;
    endfunction

    function void commit(bit [31:0] address, logic [127:0] first, logic [127:0] second);
      store[address >> 4] = first;
      store[(address >> 4) + 1] = second;
    endfunction
  endclass

  // AHB-LITE RESPONSE TIMING
  // Predicts when each response of the AHB-Lite port begins, by the rules of the interface
  // notes (AHB-Lite subordinate, Response timing). A level that crosses between the clocks passes
  // two edges of the receiving clock. It changes at an edge of its own clock, and an edge of the
  // other clock at that same instant still samples the old value.
  class ssq_crossing;
    bit value;
    bit prior;
    realtime changed;

    function new();
      value = 0;
      prior = 0;
      changed = -1.0;
    endfunction

    function void set(bit level);
      if (level == value) return;
      if (changed != $realtime) prior = value;
      value = level;
      changed = $realtime;
    endfunction

    function bit sampled();
      return changed == $realtime ? prior : value;
    endfunction
  endclass

  class ssq_ahb_timing;
    longint hclk_edges;

    // fabric side, hclk
    int settle;                         // hclk edges since hresetn rose
    bit ready_stage [2];
    bit ack_stage [2];
    ssq_crossing request;

    // the transfer in its data phase
    bit active;
    string kind;
    bit [15:0] address;
    bit write;
    bit coefficient;
    bit status_ready;                   // HSTATUS.CORE_READY at the address phase
    longint taken;                      // edge of the address phase
    longint answer;                     // edge at which the response begins, -1 before
    int verdict;                        // 0 OKAY, 1 ERROR, 2 either
    bit raised;
    bit core_reset_seen;                // rst_n fell while the request was up
    int waits;

    // core side, clk
    int release_edges;                  // clk edges since rst_n rose
    int live_edges;                     // clk edges with the core out of reset
    bit request_stage [2];
    bit request_coefficient;
    int access_left;                    // clk edges until the acknowledge rises
    bit dropped;
    ssq_crossing ready;
    ssq_crossing ack;

    // wait states seen, by kind of response
    int checked;
    int least [string];
    int most [string];

    function new();
      hclk_edges = 0;
      settle = 0;
      ready_stage = '{0, 0};
      ack_stage = '{0, 0};
      request = new();
      active = 0;
      kind = "";
      address = 0;
      write = 0;
      coefficient = 0;
      status_ready = 0;
      taken = 0;
      answer = -1;
      verdict = 0;
      raised = 0;
      core_reset_seen = 0;
      waits = 0;
      release_edges = 0;
      live_edges = 0;
      request_stage = '{0, 0};
      request_coefficient = 0;
      access_left = 0;
      dropped = 0;
      ready = new();
      ack = new();
      checked = 0;
    endfunction

    // CORE SIDE
    function void core_reset();
      ready.set(0);
      ack.set(0);
      request_stage = '{0, 0};
      access_left = 0;
      release_edges = 0;
      live_edges = 0;
      if (raised) core_reset_seen = 1;
    endfunction

    // The reset synchronizer holds the core for two clk edges after rst_n rises, or for none in
    // test mode. From the core's third edge its synchronizers hold true samples, and CORE_READY
    // rises once the request is seen low. An access is taken on the edge after the synchronized
    // request rises and acknowledged on the next edge, or five edges later for a coefficient.
    // The acknowledge falls on the edge after the synchronized request falls.
    function void core_edge(bit rst_n, bit test_mode);
      bit seen;
      bit was_ready;
      if (!rst_n) return;
      if (release_edges < 1000) release_edges++;
      if (!test_mode && release_edges <= 2) return;
      if (live_edges < 1000) live_edges++;
      seen = request_stage[1];
      was_ready = ready.value;
      if (live_edges >= 3 && !seen) ready.set(1);
      if (access_left > 0) begin
        if (!seen) dropped = 1;
        access_left--;
        if (access_left == 0 && !dropped) ack.set(1);
      end else if (ack.value) begin
        if (!seen) ack.set(0);
      end else if (seen && was_ready) begin
        access_left = request_coefficient ? 5 : 1;
        dropped = 0;
      end
      request_stage[1] = request_stage[0];
      request_stage[0] = request.sampled();
    endfunction

    // FABRIC SIDE
    // A transfer in its data phase when hresetn falls gets no response.
    function void fabric_reset();
      active = 0;
      raised = 0;
      request.set(0);
      ready_stage = '{0, 0};
      ack_stage = '{0, 0};
      settle = 0;
    endfunction

    function void count(string name, int value);
      checked++;
      if (!least.exists(name) || value < least[name]) least[name] = value;
      if (!most.exists(name) || value > most[name]) most[name] = value;
    endfunction

    function string summary();
      string text;
      text = $sformatf("%0d responses checked", checked);
      foreach (least[name]) text = {text, $sformatf(", %s %0d to %0d", name, least[name], most[name])};
      return text;
    endfunction

    function string direction_name(bit is_write);
      string name;
      if (is_write) name = "write";
      else name = "read";
      return name;
    endfunction

    function string response_name(int error);
      string name;
      if (error == 1) name = "ERROR";
      else if (error == 0) name = "OKAY";
      else name = "OKAY or ERROR";
      return name;
    endfunction

    // Called at every hclk edge with the values just before it. Returns how the response that
    // ends at this edge differs from the rules, or an empty string.
    function string fabric_edge(bit hresetn, bit hsel, bit [1:0] htrans, bit [15:0] haddr, bit [2:0] hsize,
                                bit hwrite, bit hready, logic hreadyout, logic hresp, logic [31:0] hrdata);
      string problem;
      bit ready_seen;
      bit ack_seen;
      bit settled;
      bit error_seen;
      int expected;
      int rule_waits;
      problem = "";
      hclk_edges++;
      if (!hresetn) return problem;
      ready_seen = ready_stage[1];
      ack_seen = ack_stage[1];
      settled = settle >= 2;

      // handshake of a core transfer
      if (active && answer < 0) begin
        if (!raised) begin
          if (settled && !ack_seen) begin
            if (ready_seen) begin
              raised = 1;
              core_reset_seen = 0;
              request_coefficient = coefficient;
              request.set(1);
            end else begin
              kind = "refused";
              answer = hclk_edges;
              verdict = 1;
            end
          end
        end else if (!ready_seen || ack_seen) begin
          // An acknowledge seen before the ready level falls keeps its verdict, because the core
          // holds its read data and error flag through its own reset.
          answer = hclk_edges;
          if (!ready_seen) begin
            kind = "cut by core reset";
            verdict = 1;
          end else if (core_reset_seen) begin
            kind = {kind, " answered across core reset"};
          end
          raised = 0;
          request.set(0);
        end
      end

      // end of the data phase
      if (active && hreadyout !== 1'b1) begin
        waits++;
      end else if (active) begin
        active = 0;
        error_seen = hresp === 1'b1;
        expected = int'(answer - taken) + int'(error_seen);
        rule_waits = int'(answer - taken) + (verdict == 2 ? int'(error_seen) : verdict);
        if (answer < 0 || waits != expected || (verdict != 2 && verdict != int'(error_seen))) begin
          problem = $sformatf("%s %04h taken at hclk edge %0d: %s after %0d wait states, the rules give %s after ",
                              direction_name(write), address, taken, response_name(int'(error_seen)), waits,
                              response_name(verdict));
          if (answer < 0) problem = {problem, $sformatf("more than %0d", waits)};
          else problem = {problem, $sformatf("%0d", rule_waits)};
        end else if (kind == "HSTATUS" && !write && hrdata[0] !== status_ready) begin
          problem = $sformatf("HSTATUS read at hclk edge %0d: CORE_READY %b, the rules give %b", taken, hrdata[0],
                              status_ready);
        end else begin
          count(error_seen && kind != "refused" ? {kind, " ERROR"} : kind, waits);
        end
      end

      // address phase
      if (hsel && htrans[1] && hready && hreadyout === 1'b1) begin
        active = 1;
        address = haddr;
        write = hwrite;
        taken = hclk_edges;
        answer = -1;
        raised = 0;
        waits = 0;
        status_ready = ready_seen;
        coefficient = haddr >= COEF_BASE && haddr < COEF_BASE + 16'h1000;
        if (coefficient) kind = "coefficient";
        else kind = "register";
        if (!register_mapped(haddr)) verdict = 1;
        else if (hwrite && (haddr == REG_CTRL || haddr == REG_START || (haddr >= ACC_BASE && haddr < EXE_BASE + 16'h100)))
          verdict = 2;
        else verdict = 0;
        if (hsize != 3'd2 || haddr[1:0] != 2'b00) begin
          kind = "refused";
          answer = taken;
          verdict = 1;
        end else if (haddr[15:2] == REG_HSTATUS[15:2]) begin
          kind = "HSTATUS";
          answer = taken;
          verdict = 0;
        end else if (settled && !ready_seen) begin
          kind = "refused";
          answer = taken;
          verdict = 1;
        end
      end

      ready_stage[1] = ready_stage[0];
      ready_stage[0] = ready.sampled();
      ack_stage[1] = ack_stage[0];
      ack_stage[0] = ack.sampled();
      if (settle < 1000) settle++;
      return problem;
    endfunction
  endclass

  // REFERENCE MODEL
  // Runs one stream in program order from the register state and a memory image. Fetches are
  // taken at the point where execute consumes them, so a fetch that an unfenced drain overlaps
  // is reported as a fault of the test, because the engine may read it earlier.
  class ssq_ref_model;
    int lanes = 16;

    bit [31:0] ctrl;
    bit [31:0] acc_reg [4][ACC_WORDS];
    bit [31:0] exe_reg [4][EXE_WORDS];
    bit [7:0] coef [256][16];
    bit coef_known [256][4];

    logic [127:0] image [int unsigned];
    bit [7:0] unknown [int unsigned];

    int bundles;
    int preloads;                       // issue cycles that only load window half 1
    int steers;
    int tiles;
    int saturations;
    bit [31:0] fetch_log [$];
    bit [31:0] drain_log [$];
    logic [127:0] drain_beats [$];
    bit [7:0] drain_unknown [$];
    int branch_tests;
    int unwritten;                      // result tiles returned with the drain loop finished
    int steer_reads [$];                // read bursts before each steer
    int steer_writes [$];               // write bursts posted before each steer
    bit steer_in_place [$];
    bit steer_after_tile [$];           // in-place steer posted with the previous tile's tokens
    bit [31:0] steer_first [$];         // first read burst of the restarted fetch
    bit [31:0] abandoned [$];           // reads that may be issued ahead of execute and dropped
    int steer_abandoned [$];            // size of abandoned after each steer
    string errors [$];

    // working state
    typedef struct {
      int desc;
      int index [4];
      bit [31:0] address;
      bit done;
    } loop_t;

    bit [11:0] slot [2048];
    bit slot_known [2048];
    bit [11:0] result [128][8];
    bit result_known [128][8];
    int acc [16];
    bit acc_known [16];
    bit sat [16];
    bit sat_unknown [16];
    bit dirty [int unsigned];
    loop_t fetch;
    loop_t drain;
    int drain_restart;
    int bundle_limit = 4000000;

    function new();
      reset_registers();
      for (int v = 0; v < 256; v++)
        for (int k = 0; k < 4; k++) coef_known[v][k] = 0;
    endfunction

    function void error(string text);
      if (errors.size() < 8) errors.push_back(text);
    endfunction

    // REGISTER SHADOW
    function void reset_registers();
      ctrl = 0;
      for (int n = 0; n < 4; n++) begin
        for (int w = 0; w < ACC_WORDS; w++) acc_reg[n][w] = 0;
        for (int w = 0; w < EXE_WORDS; w++) exe_reg[n][w] = 0;
      end
      foreach (sat[i]) sat[i] = 0;
    endfunction

    function bit is_mapped(bit [15:0] address);
      return register_mapped(address);
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] data);
      int n;
      int w;
      if (address == REG_CTRL) ctrl = data & 32'h0000_0333;
      else if (address >= ACC_BASE && address < ACC_BASE + 16'h100) begin
        n = (address - ACC_BASE) >> 6;
        w = address[5:2];
        if (w < ACC_WORDS) acc_reg[n][w] = data & acc_mask(w);
      end else if (address >= EXE_BASE && address < EXE_BASE + 16'h100) begin
        n = (address - EXE_BASE) >> 6;
        w = address[5:2];
        if (w < EXE_WORDS) exe_reg[n][w] = data & exe_mask(w);
      end else if (address >= COEF_BASE && address < COEF_BASE + 16'h1000) begin
        n = (address - COEF_BASE) >> 4;
        w = address[3:2];
        for (int j = 0; j < 4; j++) coef[n][4*w + j] = data[8*j +: 8];
        coef_known[n][w] = 1;
      end
    endfunction

    // Expected read-back of a read-write register
    function bit [31:0] read_register(bit [15:0] address);
      int n;
      bit [31:0] word;
      if (address == REG_CTRL) return ctrl;
      if (address >= ACC_BASE && address < ACC_BASE + 16'h100)
        return acc_reg[(address - ACC_BASE) >> 6][address[5:2]];
      if (address >= EXE_BASE && address < EXE_BASE + 16'h100)
        return exe_reg[(address - EXE_BASE) >> 6][address[5:2]];
      n = (address - COEF_BASE) >> 4;
      for (int j = 0; j < 4; j++) word[8*j +: 8] = coef[n][4*address[3:2] + j];
      return word;
    endfunction

    // MEMORY
    function logic [127:0] beat(int unsigned address);
      if (image.exists(address)) return image[address];
      return initial_beat(address);
    endfunction

    // FETCH AND DRAIN LOOPS
    function bit [31:0] loop_step(int desc, bit is_drain, int level);
      bit [15:0] raw;
      raw = acc_reg[desc][(is_drain ? 8 : 2) + level][15:0];
      if (is_drain) raw[4:0] = 0;
      else raw[5:0] = 0;
      return {{16{raw[15]}}, raw};
    endfunction

    function loop_t loop_begin(int desc, bit is_drain);
      loop_t state;
      state.desc = desc;
      for (int l = 0; l < 4; l++) state.index[l] = 0;
      state.done = 0;
      if (is_drain) state.address = {acc_reg[desc][6][31:5], 5'b0};
      else state.address = {acc_reg[desc][0][31:6], 6'b0};
      return state;
    endfunction

    // One tile: one pass of levels 0 and 1. Returns 0 once the chain has ended.
    function bit next_tile(bit is_drain, output bit [31:0] bursts [$]);
      loop_t state;
      bit [31:0] counts;
      int level;
      bit more;
      state = is_drain ? drain : fetch;
      bursts = {};
      more = !state.done;
      while (more) begin
        counts = acc_reg[state.desc][is_drain ? 7 : 1];
        bursts.push_back(state.address);
        level = 0;
        while (level < 4 && state.index[level] == int'(counts[8*level +: 8])) level++;
        if (level == 4) begin
          if (acc_reg[state.desc][12][4]) state.done = 1;
          else state = loop_begin(acc_reg[state.desc][12][1:0], is_drain);
          more = 0;
        end else begin
          state.index[level]++;
          for (int l = 0; l < level; l++) state.index[l] = 0;
          state.address += loop_step(state.desc, is_drain, level);
          if (level >= 2) more = 0;
        end
      end
      if (is_drain) drain = state;
      else fetch = state;
      return bursts.size() > 0;
    endfunction

    function bit load_tile();
      bit [31:0] bursts [$];
      logic [127:0] data;
      bit [7:0] hidden;
      int unsigned address;
      int p;
      if (!next_tile(0, bursts)) begin
        error("execute waits for an input tile that the fetch loop never issues");
        return 0;
      end
      if (bursts.size() > 64) begin
        error($sformatf("fetch tile of %0d bursts", bursts.size()));
        return 0;
      end
      foreach (slot_known[i]) slot_known[i] = 0;
      foreach (bursts[j]) begin
        fetch_log.push_back(bursts[j]);
        for (int b = 0; b < 4; b++) begin
          address = (bursts[j] >> 4) + b;
          if (dirty.exists(address))
            error($sformatf("fetch of %08h overlaps a drain that no in-place steer orders first", address << 4));
          data = beat(address);
          hidden = unknown.exists(address) ? unknown[address] : 8'h00;
          for (int k = 0; k < 8; k++) begin
            p = 32 * j + 8 * b + k;
            slot[p] = data[16*k +: 12];
            slot_known[p] = !hidden[k];
          end
        end
      end
      return 1;
    endfunction

    function void store_tile();
      bit [31:0] bursts [$];
      logic [127:0] data;
      bit [7:0] hidden;
      int unsigned address;
      int word;
      if (drain_restart >= 0) begin
        drain = loop_begin(drain_restart, 1);
        drain_restart = -1;
      end
      if (!next_tile(1, bursts)) begin
        unwritten++;
        return;
      end
      if (bursts.size() > 64) begin
        error($sformatf("drain tile of %0d bursts", bursts.size()));
        return;
      end
      foreach (bursts[j]) begin
        drain_log.push_back(bursts[j]);
        for (int b = 0; b < 2; b++) begin
          word = 2 * j + b;
          address = (bursts[j] >> 4) + b;
          data = 0;
          hidden = 0;
          for (int k = 0; k < 8; k++) begin
            data[16*k +: 12] = result[word][k];
            hidden[k] = !result_known[word][k];
          end
          image[address] = data;
          if (hidden != 0) unknown[address] = hidden;
          else if (unknown.exists(address)) unknown.delete(address);
          dirty[address] = 1;
          drain_beats.push_back(data);
          drain_unknown.push_back(hidden);
        end
      end
    endfunction

    function void post_steer(int desc, bit in_place, bit after_tile);
      bit [31:0] bursts [$];
      steers++;
      steer_reads.push_back(fetch_log.size());
      steer_writes.push_back(drain_log.size());
      steer_in_place.push_back(in_place);
      steer_after_tile.push_back(in_place && after_tile);

      // The engine fetches at most two tiles ahead of execute, and drops them at the steer.
      for (int t = 0; t < 2; t++)
        if (next_tile(0, bursts)) foreach (bursts[j]) abandoned.push_back(bursts[j]);
      steer_abandoned.push_back(abandoned.size());

      fetch = loop_begin(desc, 0);
      steer_first.push_back(fetch.address);
      drain_restart = desc;
      if (in_place) dirty.delete();
    endfunction

    // EXECUTE
    function int round_pixel(int value, int shift);
      longint v;
      v = value;
      if (shift > 0) v = (v + (longint'(1) << (shift - 1))) >>> shift;
      if (v < 0) return 0;
      if (v > 4095) return 4095;
      return int'(v);
    endfunction

    // Runs one tile of descriptor exe; returns 1 when a branch is taken, with its target
    function bit run_tile(int exe, output int target);
      bit [31:0] counts;
      bit [31:0] control;
      int count [4];
      int index [4];
      int p;
      int vector;
      int word;
      int window_base;
      int offset;
      int shift;
      int br_level;
      int br_cond;
      bit broadcast;
      bit preloaded;
      bit [11:0] window [32];
      bit window_known [32];
      int x;
      int product;
      int sum;
      bit product_known;
      bit flag;
      bit flag_known;
      int level;
      bit [7:0] step8;
      bit [11:0] step12;

      counts = exe_reg[exe][0];
      control = exe_reg[exe][10];
      for (int l = 0; l < 4; l++) begin
        count[l] = counts[8*l +: 8];
        index[l] = 0;
      end
      p = exe_reg[exe][1][10:0];
      vector = exe_reg[exe][6][7:0];
      word = exe_reg[exe][8][6:0];
      shift = control[3:0];
      broadcast = control[4];
      br_level = control[21:20];
      br_cond = control[23:22];
      window_base = 0;
      target = 0;
      foreach (window_known[k]) window_known[k] = 0;
      foreach (window[k]) window[k] = 0;
      tiles++;

      forever begin
        bundles++;
        if (bundles > bundle_limit) begin
          error("stream longer than the model's limit");
          return 0;
        end

        // operand window
        // At 16 lanes a bundle at level-0 index 0 from odd P reaches offset 16, so the engine
        // spends one issue cycle before it reading half 1. That cycle is no bundle.
        preloaded = 0;
        if (index[0] == 0) begin
          window_base = p & ~1;
          for (int k = 0; k < 16; k++) begin
            window[k] = slot[(window_base + k) & 2047];
            window_known[k] = slot_known[(window_base + k) & 2047];
          end
          if (lanes == 16 && !broadcast && p[0]) begin
            preloaded = 1;
            preloads++;
            for (int k = 0; k < 16; k++) begin
              window[16 + k] = slot[(window_base + 16 + k) & 2047];
              window_known[16 + k] = slot_known[(window_base + 16 + k) & 2047];
            end
          end
        end else if (index[0] == 1) begin
          for (int k = 0; k < 16; k++) begin
            window[16 + k] = slot[(window_base + 16 + k) & 2047];
            window_known[16 + k] = slot_known[(window_base + 16 + k) & 2047];
          end
        end
        offset = (p - window_base) & 2047;

        // lanes
        for (int i = 0; i < lanes; i++) begin
          x = broadcast ? offset : offset + i;
          if (x >= 32 || (index[0] == 0 && x >= 16 && !preloaded)) begin
            error($sformatf("descriptor %0d: lane %0d leaves the window (P %0d, x %0d, level-0 index %0d)",
                            exe, i, p, x, index[0]));
            return 0;
          end
          if (!coef_known[vector][i / 4]) begin
            error($sformatf("descriptor %0d uses coefficient vector %0d, which was never written", exe, vector));
            return 0;
          end
          product = int'(window[x]) * int'($signed(coef[vector][i]));
          product_known = window_known[x] || coef[vector][i] == 0;
          if (index[0] == 0 && index[1] == 0) begin
            acc[i] = product;
            acc_known[i] = product_known;
          end else begin
            sum = acc[i] + product;
            if (sum > ACC_MAX) begin
              sum = ACC_MAX;
              sat[i] = 1;
              saturations++;
            end else if (sum < ACC_MIN) begin
              sum = ACC_MIN;
              sat[i] = 1;
              saturations++;
            end
            acc[i] = sum;
            if (!acc_known[i] || !product_known) begin
              acc_known[i] = 0;
              sat_unknown[i] = 1;
            end
          end
        end

        // closing bundle
        if (index[0] == count[0] && index[1] == count[1]) begin
          for (int i = 0; i < 16; i++) begin
            if (i < lanes) begin
              result[(word + i / 8) & 127][i % 8] = 12'(round_pixel(acc[i], shift));
              result_known[(word + i / 8) & 127][i % 8] = acc_known[i];
            end else begin
              result[(word + 1) & 127][i % 8] = 0;
              result_known[(word + 1) & 127][i % 8] = 1;
            end
          end
        end

        // branch test
        if (br_cond != 0) begin
          flag = 1;
          for (int l = 0; l <= br_level; l++) if (index[l] != count[l]) flag = 0;
          if (flag) begin
            branch_tests++;
            flag = 0;
            flag_known = 1;
            if (br_cond == 1) begin
              for (int i = 0; i < lanes; i++) begin
                if (sat[i]) flag = 1;
                if (sat_unknown[i]) flag_known = 0;
              end
            end else if (br_cond == 2) begin
              flag = acc[0] < 0;
              flag_known = acc_known[0];
            end
            if (!flag_known) error($sformatf("descriptor %0d: branch flag rests on unknown data", exe));
            foreach (sat[i]) begin
              sat[i] = 0;
              sat_unknown[i] = 0;
            end
            if (flag) begin
              post_steer(control[27:26], 0, 0);
              target = control[25:24];
              return 1;
            end
          end
        end

        // loop step
        level = 0;
        while (level < 4 && index[level] == count[level]) level++;
        if (level == 4) return 0;
        index[level]++;
        for (int l = 0; l < level; l++) index[l] = 0;
        step12 = exe_reg[exe][2 + level][11:0];
        p = (p + int'($signed(step12))) & 2047;
        step8 = exe_reg[exe][7][8*level +: 8];
        vector = (vector + int'($signed(step8))) & 255;
        step8 = exe_reg[exe][9][8*level +: 8];
        word = (word + int'($signed(step8))) & 127;
      end
    endfunction

    // COMPARISON WITH WHAT THE BENCH SAW
    // Each returns the number of differences and keeps the first few as text in report.
    string report [$];

    function void note(string text);
      if (report.size() < 12) report.push_back(text);
    endfunction

    function int compare_beat(int unsigned address, logic [127:0] seen, logic [127:0] expected, bit [7:0] hidden);
      int count;
      count = 0;
      // The count follows the note, because Verilator 5.046 drops a store to a local that a
      // method call follows in the same branch.
      for (int k = 0; k < 8; k++) begin
        if (!hidden[k] && seen[16*k +: 12] !== expected[16*k +: 12]) begin
          note($sformatf("pixel at %08h: expected %0d, seen %0d", (address << 4) + 2 * k,
                         expected[16*k +: 12], seen[16*k +: 12]));
          count++;
        end
      end
      return count;
    endfunction

    function int compare_writes(bit [31:0] addresses [$], logic [127:0] beats [$]);
      int count;
      report = {};
      if (addresses.size() != drain_log.size()) begin
        note($sformatf("%0d write bursts, model %0d", addresses.size(), drain_log.size()));
        return 1;
      end
      count = 0;
      foreach (drain_log[j]) begin
        if (addresses[j] != drain_log[j]) begin
          note($sformatf("write burst %0d at %08h, model %08h", j, addresses[j], drain_log[j]));
          return count + 1;
        end
        for (int b = 0; b < 2; b++)
          count += compare_beat((drain_log[j] >> 4) + b, beats[2*j + b], drain_beats[2*j + b], drain_unknown[2*j + b]);
      end
      return count;
    endfunction

    function int compare_image(logic [127:0] store [int unsigned]);
      int count;
      int unsigned address;
      report = {};
      count = 0;
      if (image.first(address)) begin
        do begin
          count += compare_beat(address, store.exists(address) ? store[address] : initial_beat(address),
                                image[address], unknown.exists(address) ? unknown[address] : 8'h00);
        end while (image.next(address));
      end
      if (store.first(address)) begin
        do begin
          if (!image.exists(address)) begin
            note($sformatf("write to %08h that the model does not make", address << 4));
            count++;
          end
        end while (store.next(address));
      end
      return count;
    endfunction

    function int compare_fetches(bit [31:0] reads [$]);
      report = {};
      if (reads.size() != fetch_log.size()) begin
        note($sformatf("%0d read bursts, model %0d", reads.size(), fetch_log.size()));
        return 1;
      end
      foreach (fetch_log[j]) begin
        if (reads[j] != fetch_log[j]) begin
          note($sformatf("read burst %0d at %08h, model %08h", j, reads[j], fetch_log[j]));
          return 1;
        end
      end
      return 0;
    endfunction

    // STREAM
    function void run();
      int exe;
      int target;
      bit carry;
      bit branched;
      int guard;
      bit [31:0] control;

      bundles = 0;
      preloads = 0;
      steers = 0;
      tiles = 0;
      saturations = 0;
      branch_tests = 0;
      unwritten = 0;
      steer_reads = {};
      steer_writes = {};
      steer_in_place = {};
      steer_after_tile = {};
      steer_first = {};
      abandoned = {};
      steer_abandoned = {};
      fetch_log = {};
      drain_log = {};
      drain_beats = {};
      drain_unknown = {};
      errors = {};
      dirty.delete();

      foreach (sat[i]) begin
        sat_unknown[i] = 0;
        sat[i] = 0;
      end
      foreach (result_known[w, k]) result_known[w][k] = 0;

      fetch = loop_begin(ctrl[1:0], 0);
      drain = loop_begin(ctrl[1:0], 1);
      drain_restart = -1;
      exe = ctrl[5:4];
      carry = 0;

      for (guard = 0; guard < 256; guard++) begin
        control = exe_reg[exe][10];
        branched = 0;
        if (control[19]) post_steer(control[27:26], 1, !carry);
        for (int t = 0; t <= int'(control[15:8]); t++) begin
          if (!load_tile()) return;
          if (!carry) foreach (result_known[w, k]) result_known[w][k] = 0;
          carry = 0;
          if (run_tile(exe, target)) begin
            branched = 1;
            break;
          end
          if (errors.size() > 0) return;
          store_tile();
        end
        if (errors.size() > 0) return;
        if (branched) begin
          exe = target;
          carry = 1;
          continue;
        end
        if (control[18]) break;
        exe = control[17:16];
      end
      if (guard == 256) error("the execute descriptor chain never reaches LAST");
      if (!fetch.done) error("the fetch loop has tiles left when execute ends");
    endfunction
  endclass

endpackage
