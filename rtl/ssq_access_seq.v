// Access sequencer that steps the fetch and drain loops, trades slot tokens and restarts on a steer.
module ssq_access_seq (
  input  wire         clk,             // clk_access
  input  wire         rst_n,
  // configuration
  input  wire         cfg_we,
  input  wire [5:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire [31:0]  cfg_rdata,
  // stream control
  input  wire         start,
  input  wire [1:0]   acc_first,
  output wire         access_done,
  output wire         access_active,
  // tokens
  input  wire         in_ready_full,
  output wire         in_ready_push,
  output wire [1:0]   in_ready_data,   // {epoch, slot}
  input  wire         in_free_empty,
  input  wire [1:0]   in_free_head,
  output wire         in_free_pop,
  input  wire         out_ready_empty,
  input  wire [1:0]   out_ready_head,
  output wire         out_ready_pop,
  input  wire         out_free_full,
  output wire         out_free_push,
  output wire         out_free_data,
  input  wire         steer_empty,
  input  wire [4:0]   steer_head,
  output wire         steer_pop,
  // requests to the arbiter
  output wire         rd_req_valid,
  output wire [25:0]  rd_req_addr,     // byte address bits 31:6
  output wire [7:0]   rd_req_word,     // input bank address {slot, word}
  output wire         rd_req_last,     // last burst of the tile
  input  wire         rd_req_ready,
  output wire         wr_req_valid,
  output wire [26:0]  wr_req_addr,     // byte address bits 31:5
  output wire [7:0]   wr_req_word,     // result bank address {slot, word}
  output wire         wr_req_last,     // last burst of the result tile
  input  wire         wr_req_ready,
  output wire         flush_reads,     // one-cycle pulse on a steer
  // status from the arbiter and the AXI manager
  input  wire         arb_empty,       // both arbiter queues empty
  input  wire         fill_done,
  input  wire         fill_slot,
  input  wire         drain_done,
  input  wire         drain_slot,
  input  wire         reads_pending,   // read bursts issued and not complete (dropped ones included)
  input  wire         writes_pending,  // write bursts in progress or responses outstanding
  output wire         restart_wait_empty // the in-place wait found nothing to drain (for the recovery assertion)
);

  // DESCRIPTOR TABLE
  // Only the fields of the register map are stored. Address bits below the burst size and the
  // upper half of each step word read as 0.
  wire [4*26-1:0] table_fetch_base;    // byte address bits 31:6
  wire [4*32-1:0] table_fetch_count;
  wire [4*40-1:0] table_fetch_step;    // four steps, byte bits 15:6
  wire [4*27-1:0] table_drain_base;    // byte address bits 31:5
  wire [4*32-1:0] table_drain_count;
  wire [4*44-1:0] table_drain_step;    // four steps, byte bits 15:5
  wire [4*2-1:0]  table_next;
  wire [3:0]      table_last;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_desc
      localparam [1:0] INDEX = n;
      reg [25:0] fetch_base;
      reg [31:0] fetch_count;
      reg [39:0] fetch_step;
      reg [26:0] drain_base;
      reg [31:0] drain_count;
      reg [43:0] drain_step;
      reg [1:0]  next;
      reg        last;

      wire [12:0] write = {13{cfg_we & (cfg_addr[5:4] == INDEX)}} & (13'd1 << cfg_addr[3:0]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fetch_base <= 26'd0;
          fetch_count <= 32'd0;
          fetch_step <= 40'd0;
          drain_base <= 27'd0;
          drain_count <= 32'd0;
          drain_step <= 44'd0;
          next <= 2'd0;
          last <= 1'b0;
        end else begin
          if (write[0]) begin
            fetch_base <= cfg_wdata[31:6];
          end
          if (write[1]) begin
            fetch_count <= cfg_wdata;
          end
          if (write[2]) begin
            fetch_step[9:0] <= cfg_wdata[15:6];
          end
          if (write[3]) begin
            fetch_step[19:10] <= cfg_wdata[15:6];
          end
          if (write[4]) begin
            fetch_step[29:20] <= cfg_wdata[15:6];
          end
          if (write[5]) begin
            fetch_step[39:30] <= cfg_wdata[15:6];
          end
          if (write[6]) begin
            drain_base <= cfg_wdata[31:5];
          end
          if (write[7]) begin
            drain_count <= cfg_wdata;
          end
          if (write[8]) begin
            drain_step[10:0] <= cfg_wdata[15:5];
          end
          if (write[9]) begin
            drain_step[21:11] <= cfg_wdata[15:5];
          end
          if (write[10]) begin
            drain_step[32:22] <= cfg_wdata[15:5];
          end
          if (write[11]) begin
            drain_step[43:33] <= cfg_wdata[15:5];
          end
          if (write[12]) begin
            next <= cfg_wdata[1:0];
            last <= cfg_wdata[4];
          end
        end
      end

      assign table_fetch_base[26*n +: 26] = fetch_base;
      assign table_fetch_count[32*n +: 32] = fetch_count;
      assign table_fetch_step[40*n +: 40] = fetch_step;
      assign table_drain_base[27*n +: 27] = drain_base;
      assign table_drain_count[32*n +: 32] = drain_count;
      assign table_drain_step[44*n +: 44] = drain_step;
      assign table_next[2*n +: 2] = next;
      assign table_last[n] = last;
    end
  endgenerate

  // TABLE READ
  // Words 13 to 15 of a descriptor read as 0
  wire [1:0] read_desc = cfg_addr[5:4];
  wire [16*32-1:0] read_words = {
    96'd0,
    {27'd0, table_last[read_desc], 2'd0, table_next[2*read_desc +: 2]},
    {16'd0, table_drain_step[44*read_desc + 33 +: 11], 5'd0},
    {16'd0, table_drain_step[44*read_desc + 22 +: 11], 5'd0},
    {16'd0, table_drain_step[44*read_desc + 11 +: 11], 5'd0},
    {16'd0, table_drain_step[44*read_desc +: 11], 5'd0},
    table_drain_count[32*read_desc +: 32],
    {table_drain_base[27*read_desc +: 27], 5'd0},
    {16'd0, table_fetch_step[40*read_desc + 30 +: 10], 6'd0},
    {16'd0, table_fetch_step[40*read_desc + 20 +: 10], 6'd0},
    {16'd0, table_fetch_step[40*read_desc + 10 +: 10], 6'd0},
    {16'd0, table_fetch_step[40*read_desc +: 10], 6'd0},
    table_fetch_count[32*read_desc +: 32],
    {table_fetch_base[26*read_desc +: 26], 6'd0}
  };

  assign cfg_rdata = read_words[32*cfg_addr[3:0] +: 32];

  // STEER
  // The steer is taken in the cycle it is seen. Read requests are flushed at once, and a branch
  // reloads the fetch loop in the same cycle so that its first request reaches the arbiter in
  // the next one.
  reg        fetch_run;                // fetch loop issuing
  reg        fetch_wait;               // in-place restart waits for the drain
  reg        fetch_finished;           // a LAST descriptor has been fetched
  reg [1:0]  restart_desc;
  reg        epoch;
  reg        drain_open;               // a result tile is being requested
  reg        restart_clear;

  wire steer_take = ~steer_empty;
  wire steer_in_place = steer_head[4];
  wire drain_clear = out_ready_empty & ~drain_open & arb_empty & ~writes_pending;
  wire restart_now = steer_take ? (~steer_in_place | drain_clear) : (fetch_wait & drain_clear);
  wire [1:0] restart_index = steer_take ? steer_head[3:2] : restart_desc;

  assign steer_pop = steer_take;
  assign flush_reads = steer_take;

  // FETCH LOOP
  reg [1:0]  fetch_desc;
  reg [31:0] fetch_left;               // iterations left, 8 bits a level
  reg [25:0] fetch_addr;
  reg [5:0]  fetch_burst;              // burst within the tile
  reg        fetch_slot;
  reg        fetch_tile_open;          // the tile holds its slot
  reg [1:0]  slot_free;

  wire [3:0] fetch_at_end;
  assign fetch_at_end[0] = (fetch_left[7:0] == 8'd0);
  assign fetch_at_end[1] = (fetch_left[15:8] == 8'd0);
  assign fetch_at_end[2] = (fetch_left[23:16] == 8'd0);
  assign fetch_at_end[3] = (fetch_left[31:24] == 8'd0);

  // The lowest level that is not at its end advances and the levels below it rewind
  wire [3:0] fetch_advance;
  assign fetch_advance[0] = ~fetch_at_end[0];
  assign fetch_advance[1] = fetch_at_end[0] & ~fetch_at_end[1];
  assign fetch_advance[2] = fetch_at_end[0] & fetch_at_end[1] & ~fetch_at_end[2];
  assign fetch_advance[3] = fetch_at_end[0] & fetch_at_end[1] & fetch_at_end[2] & ~fetch_at_end[3];

  wire fetch_tile_end = fetch_at_end[0] & fetch_at_end[1];
  wire fetch_desc_end = &fetch_at_end;
  wire fetch_desc_last = table_last[fetch_desc];
  wire [1:0] fetch_desc_next = table_next[2*fetch_desc +: 2];

  wire read_push = rd_req_valid & rd_req_ready;
  wire fetch_chain = read_push & fetch_desc_end & ~fetch_desc_last;
  wire fetch_stop = read_push & fetch_desc_end & fetch_desc_last;
  wire fetch_load = start | restart_now | fetch_chain;

  // The running loop reads its steps and rewind counts by the descriptor register alone, so the
  // load selection stays off the add path
  wire [1:0] fetch_index = start ? acc_first : restart_now ? restart_index : fetch_desc_next;
  wire [25:0] fetch_base_load = table_fetch_base[26*fetch_index +: 26];
  wire [31:0] fetch_count_load = table_fetch_count[32*fetch_index +: 32];
  wire [31:0] fetch_count_now = {8'd0, table_fetch_count[32*fetch_desc +: 24]};

  wire [1:0] fetch_level = {fetch_at_end[0] & fetch_at_end[1], fetch_at_end[0] & (~fetch_at_end[1] | fetch_at_end[2])};
  wire [9:0] fetch_step = table_fetch_step[40*fetch_desc + 10*fetch_level +: 10];
  wire [25:0] fetch_addr_next = fetch_addr + {{16{fetch_step[9]}}, fetch_step};

  wire [3:0] fetch_rewind = {1'b0, fetch_advance[3], |fetch_advance[3:2], |fetch_advance[3:1]};
  wire [31:0] fetch_left_next;

  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_fetch_level
      assign fetch_left_next[8*l +: 8] = fetch_advance[l] ? fetch_left[8*l +: 8] - 8'd1
                                       : fetch_rewind[l] ? fetch_count_now[8*l +: 8]
                                       : fetch_left[8*l +: 8];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_desc <= 2'd0;
      fetch_addr <= 26'd0;
      fetch_left <= 32'd0;
    end else if (fetch_load) begin
      fetch_desc <= fetch_index;
      fetch_addr <= fetch_base_load;
      fetch_left <= fetch_count_load;
    end else if (read_push) begin
      fetch_addr <= fetch_addr_next;
      fetch_left <= fetch_left_next;
    end
  end

  // FETCH CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_run <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_finished <= 1'b0;
      restart_desc <= 2'd0;
      epoch <= 1'b0;
    end else if (start) begin
      fetch_run <= 1'b1;
      fetch_wait <= 1'b0;
      fetch_finished <= 1'b0;
      epoch <= 1'b0;
    end else if (steer_take) begin
      fetch_run <= restart_now;
      fetch_wait <= ~restart_now;
      fetch_finished <= 1'b0;
      restart_desc <= steer_head[3:2];
      epoch <= ~epoch;
    end else if (restart_now) begin
      fetch_run <= 1'b1;
      fetch_wait <= 1'b0;
    end else if (fetch_stop) begin
      fetch_run <= 1'b0;
      fetch_finished <= 1'b1;
    end
  end

  // INPUT SLOTS
  // After a steer both slots belong to the access side again: the execute side has given back
  // what it held, and the beats of cancelled fills are dropped from the flush cycle on.
  wire in_free_accept = ~in_free_empty & (in_free_head[1] == epoch);
  wire [1:0] slot_claim = {2{read_push & ~fetch_tile_open}} & {fetch_slot, ~fetch_slot};
  wire [1:0] slot_return = {2{in_free_accept}} & {in_free_head[0], ~in_free_head[0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 2'b00;
      fetch_slot <= 1'b0;
      fetch_tile_open <= 1'b0;
      fetch_burst <= 6'd0;
    end else if (start | steer_take) begin
      slot_free <= 2'b11;
      fetch_slot <= 1'b0;
      fetch_tile_open <= 1'b0;
      fetch_burst <= 6'd0;
    end else begin
      slot_free <= (slot_free & ~slot_claim) | slot_return;
      if (read_push) begin
        fetch_tile_open <= ~fetch_tile_end;
        fetch_burst <= fetch_tile_end ? 6'd0 : fetch_burst + 6'd1;
        if (fetch_tile_end) begin
          fetch_slot <= ~fetch_slot;
        end
      end
    end
  end

  assign rd_req_valid = fetch_run & (fetch_tile_open | (fetch_slot ? slot_free[1] : slot_free[0]));
  assign rd_req_addr = fetch_addr;
  assign rd_req_word = {fetch_slot, fetch_burst, 1'b0};
  assign rd_req_last = fetch_tile_end;

  // A fill that completes in the steer cycle belongs to the old epoch
  assign in_ready_push = fill_done & ~steer_take;
  assign in_ready_data = {epoch, fill_slot};
  assign in_free_pop = ~in_free_empty;

  // DRAIN LOOP
  // Result tiles of the old epoch keep the drain loop where it is. The first tile of a newer
  // epoch reloads it from the descriptor of the last steer.
  reg [1:0]  drain_desc;
  reg [1:0]  drain_reload;
  reg        drain_epoch;
  reg        drain_finished;           // a LAST descriptor has been drained
  reg [31:0] drain_left;
  reg [26:0] drain_addr;
  reg [5:0]  drain_burst;
  reg        drain_tile_slot;

  wire [3:0] drain_at_end;
  assign drain_at_end[0] = (drain_left[7:0] == 8'd0);
  assign drain_at_end[1] = (drain_left[15:8] == 8'd0);
  assign drain_at_end[2] = (drain_left[23:16] == 8'd0);
  assign drain_at_end[3] = (drain_left[31:24] == 8'd0);

  wire [3:0] drain_advance;
  assign drain_advance[0] = ~drain_at_end[0];
  assign drain_advance[1] = drain_at_end[0] & ~drain_at_end[1];
  assign drain_advance[2] = drain_at_end[0] & drain_at_end[1] & ~drain_at_end[2];
  assign drain_advance[3] = drain_at_end[0] & drain_at_end[1] & drain_at_end[2] & ~drain_at_end[3];

  wire drain_tile_end = drain_at_end[0] & drain_at_end[1];
  wire drain_desc_end = &drain_at_end;
  wire drain_desc_last = table_last[drain_desc];
  wire [1:0] drain_desc_next = table_next[2*drain_desc +: 2];

  // A result tile that arrives after the LAST descriptor has been drained is returned unwritten.
  // Its pop waits for a cycle without drain_done, which uses the same token push.
  wire drain_new_epoch = (out_ready_head[1] != drain_epoch);
  wire drain_skip = drain_finished & ~drain_new_epoch;
  wire drain_take = ~out_ready_empty & ~drain_open & ~(drain_skip & drain_done);
  wire drain_reload_now = drain_take & drain_new_epoch;

  wire write_push = wr_req_valid & wr_req_ready;
  wire drain_chain = write_push & drain_desc_end & ~drain_desc_last;
  wire drain_stop = write_push & drain_desc_end & drain_desc_last;
  wire drain_load = start | drain_reload_now | drain_chain;

  // The running loop reads its steps and rewind counts by the descriptor register alone, so the
  // load selection stays off the add path
  wire [1:0] drain_index = start ? acc_first : drain_reload_now ? drain_reload : drain_desc_next;
  wire [26:0] drain_base_load = table_drain_base[27*drain_index +: 27];
  wire [31:0] drain_count_load = table_drain_count[32*drain_index +: 32];
  wire [31:0] drain_count_now = {8'd0, table_drain_count[32*drain_desc +: 24]};

  wire [1:0] drain_level = {drain_at_end[0] & drain_at_end[1], drain_at_end[0] & (~drain_at_end[1] | drain_at_end[2])};
  wire [10:0] drain_step = table_drain_step[44*drain_desc + 11*drain_level +: 11];
  wire [26:0] drain_addr_next = drain_addr + {{16{drain_step[10]}}, drain_step};

  wire [3:0] drain_rewind = {1'b0, drain_advance[3], |drain_advance[3:2], |drain_advance[3:1]};
  wire [31:0] drain_left_next;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_drain_level
      assign drain_left_next[8*l +: 8] = drain_advance[l] ? drain_left[8*l +: 8] - 8'd1
                                       : drain_rewind[l] ? drain_count_now[8*l +: 8]
                                       : drain_left[8*l +: 8];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_desc <= 2'd0;
      drain_addr <= 27'd0;
      drain_left <= 32'd0;
    end else if (drain_load) begin
      drain_desc <= drain_index;
      drain_addr <= drain_base_load;
      drain_left <= drain_count_load;
    end else if (write_push) begin
      drain_addr <= drain_addr_next;
      drain_left <= drain_left_next;
    end
  end

  // DRAIN CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_open <= 1'b0;
      drain_finished <= 1'b0;
      drain_epoch <= 1'b0;
      drain_tile_slot <= 1'b0;
      drain_burst <= 6'd0;
    end else if (start) begin
      drain_open <= 1'b0;
      drain_finished <= 1'b0;
      drain_epoch <= 1'b0;
      drain_burst <= 6'd0;
    end else if (drain_take) begin
      drain_open <= ~drain_skip;
      drain_finished <= drain_skip;
      drain_epoch <= out_ready_head[1];
      drain_tile_slot <= out_ready_head[0];
      drain_burst <= 6'd0;
    end else if (write_push) begin
      drain_open <= ~drain_tile_end;
      drain_finished <= drain_stop;
      drain_burst <= drain_tile_end ? 6'd0 : drain_burst + 6'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_reload <= 2'd0;
    end else if (steer_take) begin
      drain_reload <= steer_head[3:2];
    end
  end

  assign wr_req_valid = drain_open;
  assign wr_req_addr = drain_addr;
  assign wr_req_word = {drain_tile_slot, drain_burst, 1'b0};
  assign wr_req_last = drain_tile_end;

  assign out_ready_pop = drain_take;
  assign out_free_push = drain_done | (drain_take & drain_skip);
  assign out_free_data = drain_done ? drain_slot : out_ready_head[0];

  // STATUS
  // restart_clear is high while the last restart has not waited for a drain
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_clear <= 1'b0;
    end else if (steer_take) begin
      restart_clear <= 1'b1;
    end else if (fetch_wait & ~drain_clear) begin
      restart_clear <= 1'b0;
    end
  end

  assign restart_wait_empty = restart_clear;

  reg active;

  // Reset to 1 so that the access clock runs for a few edges after reset and the AXI ready
  // outputs rise
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
    end else begin
      active <= fetch_run | fetch_wait | drain_open | ~steer_empty | ~in_free_empty | ~out_ready_empty
              | ~arb_empty | reads_pending | writes_pending | fill_done | drain_done;
    end
  end

  assign access_active = active;
  assign access_done = fetch_finished & steer_empty & in_free_empty & out_ready_empty & ~drain_open
                     & arb_empty & ~reads_pending & ~writes_pending;

  // RECOVERY CHECK
  // Counted from the cycle the steer is taken to the first read request of the restart. The
  // arbiter issues it in the next cycle and the manager raises arvalid in the one after, so a
  // request within three cycles of the take keeps arvalid within six of the steer's push.
  reg       restart_timing;
  reg [1:0] restart_age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_timing <= 1'b0;
      restart_age <= 2'd0;
    end else if (steer_take) begin
      restart_timing <= 1'b1;
      restart_age <= 2'd0;
    end else if (read_push) begin
      restart_timing <= 1'b0;
    end else if (restart_timing & (restart_age != 2'd3)) begin
      restart_age <= restart_age + 2'd1;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (restart_timing & restart_clear & (restart_age == 2'd2)) begin
      assert (read_push) else $error("restarted fetch missed the recovery bound");
    end
    if (in_ready_push) begin
      assert (!in_ready_full) else $error("in_ready pushed while full");
    end
    if (out_free_push) begin
      assert (!out_free_full) else $error("out_free pushed while full");
    end
    if (in_free_accept) begin
      assert (!slot_free[in_free_head[0]]) else $error("in_free names a slot that is already free");
    end
    if (steer_take) begin
      assert ((steer_head[1:0] & slot_free) == 2'b00) else $error("steer returns a slot that is already free");
    end
    if (read_push & ~fetch_tile_end) begin
      assert (fetch_burst != 6'd63) else $error("fetch tile longer than 64 bursts");
    end
    if (write_push & ~drain_tile_end) begin
      assert (drain_burst != 6'd63) else $error("drain tile longer than 64 bursts");
    end
  end

endmodule
