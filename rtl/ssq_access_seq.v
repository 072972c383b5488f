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
  // upper half of each step word read as 0. Every read takes a descriptor's fields through a
  // four-way multiplexer, so no select depends on a computed bit position.
  localparam READ_ROW = 204;
  localparam FETCH_ROW = 67;           // what the running fetch loop reads
  localparam FETCH_LOAD = 58;          // what a fetch loop load reads
  localparam DRAIN_ROW = 71;
  localparam DRAIN_LOAD = 59;

  wire [4*READ_ROW-1:0]   read_rows;
  wire [4*FETCH_ROW-1:0]  fetch_rows;
  wire [4*FETCH_LOAD-1:0] fetch_loads;
  wire [4*DRAIN_ROW-1:0]  drain_rows;
  wire [4*DRAIN_LOAD-1:0] drain_loads;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_desc
      reg [25:0] base_fetch;           // byte address bits 31:6
      reg [31:0] count_fetch;
      reg [39:0] steps_fetch;          // four steps, byte bits 15:6
      reg [26:0] base_drain;           // byte address bits 31:5
      reg [31:0] count_drain;
      reg [43:0] steps_drain;          // four steps, byte bits 15:5
      reg [1:0]  chain_next;
      reg        chain_last;

      wire selected = cfg_we & (cfg_addr[5:4] == n);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          base_fetch <= 26'd0;
          count_fetch <= 32'd0;
          steps_fetch <= 40'd0;
          base_drain <= 27'd0;
          count_drain <= 32'd0;
          steps_drain <= 44'd0;
          chain_next <= 2'd0;
          chain_last <= 1'b0;
        end else if (selected) begin
          case (cfg_addr[3:0])
            4'd0:
              base_fetch <= cfg_wdata[31:6];
            4'd1:
              count_fetch <= cfg_wdata;
            4'd2:
              steps_fetch[9:0] <= cfg_wdata[15:6];
            4'd3:
              steps_fetch[19:10] <= cfg_wdata[15:6];
            4'd4:
              steps_fetch[29:20] <= cfg_wdata[15:6];
            4'd5:
              steps_fetch[39:30] <= cfg_wdata[15:6];
            4'd6:
              base_drain <= cfg_wdata[31:5];
            4'd7:
              count_drain <= cfg_wdata;
            4'd8:
              steps_drain[10:0] <= cfg_wdata[15:5];
            4'd9:
              steps_drain[21:11] <= cfg_wdata[15:5];
            4'd10:
              steps_drain[32:22] <= cfg_wdata[15:5];
            4'd11:
              steps_drain[43:33] <= cfg_wdata[15:5];
            4'd12: begin
              chain_next <= cfg_wdata[1:0];
              chain_last <= cfg_wdata[4];
            end
            default:
              ;
          endcase
        end
      end

      // The outer count is reloaded only with the descriptor, so the running loops leave it out
      assign read_rows[READ_ROW*n +: READ_ROW] = {chain_last, chain_next, steps_drain, count_drain, base_drain,
                                                  steps_fetch, count_fetch, base_fetch};
      assign fetch_rows[FETCH_ROW*n +: FETCH_ROW] = {chain_last, chain_next, steps_fetch, count_fetch[23:0]};
      assign fetch_loads[FETCH_LOAD*n +: FETCH_LOAD] = {count_fetch, base_fetch};
      assign drain_rows[DRAIN_ROW*n +: DRAIN_ROW] = {chain_last, chain_next, steps_drain, count_drain[23:0]};
      assign drain_loads[DRAIN_LOAD*n +: DRAIN_LOAD] = {count_drain, base_drain};
    end
  endgenerate

  // TABLE READ
  reg  [READ_ROW-1:0] read_row;
  reg  [31:0]         read_word;

  always @(*) begin
    case (cfg_addr[5:4])
      2'd0:
        read_row = read_rows[0 +: READ_ROW];
      2'd1:
        read_row = read_rows[READ_ROW +: READ_ROW];
      2'd2:
        read_row = read_rows[2*READ_ROW +: READ_ROW];
      default:
        read_row = read_rows[3*READ_ROW +: READ_ROW];
    endcase
  end

  wire        read_last;
  wire [1:0]  read_next;
  wire [43:0] read_drain_steps;
  wire [31:0] read_drain_count;
  wire [26:0] read_drain_base;
  wire [39:0] read_fetch_steps;
  wire [31:0] read_fetch_count;
  wire [25:0] read_fetch_base;

  assign {read_last, read_next, read_drain_steps, read_drain_count, read_drain_base,
          read_fetch_steps, read_fetch_count, read_fetch_base} = read_row;

  always @(*) begin
    case (cfg_addr[3:0])
      4'd0:
        read_word = {read_fetch_base, 6'd0};
      4'd1:
        read_word = read_fetch_count;
      4'd2:
        read_word = {16'd0, read_fetch_steps[9:0], 6'd0};
      4'd3:
        read_word = {16'd0, read_fetch_steps[19:10], 6'd0};
      4'd4:
        read_word = {16'd0, read_fetch_steps[29:20], 6'd0};
      4'd5:
        read_word = {16'd0, read_fetch_steps[39:30], 6'd0};
      4'd6:
        read_word = {read_drain_base, 5'd0};
      4'd7:
        read_word = read_drain_count;
      4'd8:
        read_word = {16'd0, read_drain_steps[10:0], 5'd0};
      4'd9:
        read_word = {16'd0, read_drain_steps[21:11], 5'd0};
      4'd10:
        read_word = {16'd0, read_drain_steps[32:22], 5'd0};
      4'd11:
        read_word = {16'd0, read_drain_steps[43:33], 5'd0};
      4'd12:
        read_word = {27'd0, read_last, 2'd0, read_next};
      default:
        read_word = 32'd0;
    endcase
  end

  assign cfg_rdata = read_word;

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
  wire steer_branch = steer_take & ~steer_in_place;
  wire drain_clear = out_ready_empty & ~drain_open & arb_empty & ~writes_pending;
  wire restart_in_place = (steer_take ? steer_in_place : fetch_wait) & drain_clear;
  wire restart_now = steer_branch | restart_in_place;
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

  wire read_push = rd_req_valid & rd_req_ready;

  // The running loop reads its steps and rewind counts by the descriptor register alone, so the
  // load selection stays off the add path
  reg  [FETCH_ROW-1:0]  fetch_row;
  reg  [FETCH_LOAD-1:0] fetch_load_row;

  always @(*) begin
    case (fetch_desc)
      2'd0:
        fetch_row = fetch_rows[0 +: FETCH_ROW];
      2'd1:
        fetch_row = fetch_rows[FETCH_ROW +: FETCH_ROW];
      2'd2:
        fetch_row = fetch_rows[2*FETCH_ROW +: FETCH_ROW];
      default:
        fetch_row = fetch_rows[3*FETCH_ROW +: FETCH_ROW];
    endcase
  end

  wire        fetch_desc_last;
  wire [1:0]  fetch_desc_next;
  wire [39:0] fetch_steps;
  wire [23:0] fetch_counts;

  assign {fetch_desc_last, fetch_desc_next, fetch_steps, fetch_counts} = fetch_row;

  wire fetch_chain = read_push & fetch_desc_end & ~fetch_desc_last;
  wire fetch_stop = read_push & fetch_desc_end & fetch_desc_last;
  wire fetch_load = start | restart_now | fetch_chain;
  wire [1:0] fetch_index = start ? acc_first : restart_now ? restart_index : fetch_desc_next;

  always @(*) begin
    case (fetch_index)
      2'd0:
        fetch_load_row = fetch_loads[0 +: FETCH_LOAD];
      2'd1:
        fetch_load_row = fetch_loads[FETCH_LOAD +: FETCH_LOAD];
      2'd2:
        fetch_load_row = fetch_loads[2*FETCH_LOAD +: FETCH_LOAD];
      default:
        fetch_load_row = fetch_loads[3*FETCH_LOAD +: FETCH_LOAD];
    endcase
  end

  wire [31:0] fetch_count_load;
  wire [25:0] fetch_base_load;

  assign {fetch_count_load, fetch_base_load} = fetch_load_row;

  // Step of the lowest level that is not at its end
  wire [1:0] fetch_level = {fetch_at_end[0] & fetch_at_end[1], fetch_at_end[0] & (~fetch_at_end[1] | fetch_at_end[2])};
  reg  [9:0] fetch_step;

  always @(*) begin
    case (fetch_level)
      2'd0:
        fetch_step = fetch_steps[9:0];
      2'd1:
        fetch_step = fetch_steps[19:10];
      2'd2:
        fetch_step = fetch_steps[29:20];
      default:
        fetch_step = fetch_steps[39:30];
    endcase
  end

  wire [25:0] fetch_addr_next = fetch_addr + {{16{fetch_step[9]}}, fetch_step};

  // Level 3 never rewinds
  wire [2:0]  fetch_rewind = {fetch_advance[3], |fetch_advance[3:2], |fetch_advance[3:1]};
  wire [31:0] fetch_left_next;

  assign fetch_left_next[7:0] = fetch_advance[0] ? fetch_left[7:0] - 8'd1
                              : fetch_rewind[0] ? fetch_counts[7:0]
                              : fetch_left[7:0];
  assign fetch_left_next[15:8] = fetch_advance[1] ? fetch_left[15:8] - 8'd1
                               : fetch_rewind[1] ? fetch_counts[15:8]
                               : fetch_left[15:8];
  assign fetch_left_next[23:16] = fetch_advance[2] ? fetch_left[23:16] - 8'd1
                                : fetch_rewind[2] ? fetch_counts[23:16]
                                : fetch_left[23:16];
  assign fetch_left_next[31:24] = fetch_advance[3] ? fetch_left[31:24] - 8'd1 : fetch_left[31:24];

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
  // Result tiles posted before a branch keep the drain loop where it is, and the first tile
  // posted after it reloads the loop from the branch's descriptor. An in-place restart finds
  // every older tile drained, so it reloads the drain loop together with the fetch loop.
  reg [1:0]  drain_desc;
  reg        drain_finished;           // a LAST descriptor has been drained
  reg [31:0] drain_left;
  reg [26:0] drain_addr;
  reg [5:0]  drain_burst;
  reg        drain_tile_slot;
  reg        move_next;                // the next result tile reloads the drain loop
  reg [1:0]  move_desc;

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

  // A result tile that arrives after the LAST descriptor has been drained is returned unwritten.
  // Its pop waits for a cycle without drain_done, which uses the same token push.
  wire drain_skip = drain_finished & ~move_next;
  wire drain_take = ~out_ready_empty & ~drain_open & ~(drain_skip & drain_done);
  wire drain_reload_now = drain_take & move_next;

  wire write_push = wr_req_valid & wr_req_ready;

  // The running loop reads its steps and rewind counts by the descriptor register alone, so the
  // load selection stays off the add path
  reg  [DRAIN_ROW-1:0]  drain_row;
  reg  [DRAIN_LOAD-1:0] drain_load_row;

  always @(*) begin
    case (drain_desc)
      2'd0:
        drain_row = drain_rows[0 +: DRAIN_ROW];
      2'd1:
        drain_row = drain_rows[DRAIN_ROW +: DRAIN_ROW];
      2'd2:
        drain_row = drain_rows[2*DRAIN_ROW +: DRAIN_ROW];
      default:
        drain_row = drain_rows[3*DRAIN_ROW +: DRAIN_ROW];
    endcase
  end

  wire        drain_desc_last;
  wire [1:0]  drain_desc_next;
  wire [43:0] drain_steps;
  wire [23:0] drain_counts;

  assign {drain_desc_last, drain_desc_next, drain_steps, drain_counts} = drain_row;

  wire drain_chain = write_push & drain_desc_end & ~drain_desc_last;
  wire drain_stop = write_push & drain_desc_end & drain_desc_last;
  wire drain_load = start | restart_in_place | drain_reload_now | drain_chain;
  wire [1:0] drain_index = start ? acc_first
                         : restart_in_place ? restart_index
                         : drain_reload_now ? move_desc
                         : drain_desc_next;

  always @(*) begin
    case (drain_index)
      2'd0:
        drain_load_row = drain_loads[0 +: DRAIN_LOAD];
      2'd1:
        drain_load_row = drain_loads[DRAIN_LOAD +: DRAIN_LOAD];
      2'd2:
        drain_load_row = drain_loads[2*DRAIN_LOAD +: DRAIN_LOAD];
      default:
        drain_load_row = drain_loads[3*DRAIN_LOAD +: DRAIN_LOAD];
    endcase
  end

  wire [31:0] drain_count_load;
  wire [26:0] drain_base_load;

  assign {drain_count_load, drain_base_load} = drain_load_row;

  wire [1:0]  drain_level = {drain_at_end[0] & drain_at_end[1], drain_at_end[0] & (~drain_at_end[1] | drain_at_end[2])};
  reg  [10:0] drain_step;

  always @(*) begin
    case (drain_level)
      2'd0:
        drain_step = drain_steps[10:0];
      2'd1:
        drain_step = drain_steps[21:11];
      2'd2:
        drain_step = drain_steps[32:22];
      default:
        drain_step = drain_steps[43:33];
    endcase
  end

  wire [26:0] drain_addr_next = drain_addr + {{16{drain_step[10]}}, drain_step};

  // Level 3 never rewinds
  wire [2:0]  drain_rewind = {drain_advance[3], |drain_advance[3:2], |drain_advance[3:1]};
  wire [31:0] drain_left_next;

  assign drain_left_next[7:0] = drain_advance[0] ? drain_left[7:0] - 8'd1
                              : drain_rewind[0] ? drain_counts[7:0]
                              : drain_left[7:0];
  assign drain_left_next[15:8] = drain_advance[1] ? drain_left[15:8] - 8'd1
                               : drain_rewind[1] ? drain_counts[15:8]
                               : drain_left[15:8];
  assign drain_left_next[23:16] = drain_advance[2] ? drain_left[23:16] - 8'd1
                                : drain_rewind[2] ? drain_counts[23:16]
                                : drain_left[23:16];
  assign drain_left_next[31:24] = drain_advance[3] ? drain_left[31:24] - 8'd1 : drain_left[31:24];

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
      drain_tile_slot <= 1'b0;
      drain_burst <= 6'd0;
    end else if (start | restart_in_place) begin
      drain_finished <= 1'b0;
    end else if (drain_take) begin
      drain_open <= ~drain_skip;
      drain_finished <= drain_skip;
      drain_tile_slot <= out_ready_head[0];
      drain_burst <= 6'd0;
    end else if (write_push) begin
      drain_open <= ~drain_tile_end;
      drain_finished <= drain_stop;
      drain_burst <= drain_tile_end ? 6'd0 : drain_burst + 6'd1;
    end
  end

  // DRAIN MOVE
  // The one-bit epoch can't tell a tile posted two steers later from an older one, so a branch
  // marks the next result tile to reload the drain loop instead. Execute holds the branching
  // tile's result slot, and the tile of the other slot has long left out_ready by then, so every
  // tile taken after the branch is newer.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_next <= 1'b0;
      move_desc <= 2'd0;
    end else if (start | restart_in_place) begin
      move_next <= 1'b0;
    end else if (steer_branch) begin
      move_next <= 1'b1;
      move_desc <= steer_head[3:2];
    end else if (drain_take) begin
      move_next <= 1'b0;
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

  // Epoch of the last result tile taken, for the move check alone
  reg drain_epoch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_epoch <= 1'b0;
    end else if (start) begin
      drain_epoch <= 1'b0;
    end else if (restart_in_place) begin
      drain_epoch <= steer_take ? ~epoch : epoch;
    end else if (drain_take) begin
      drain_epoch <= out_ready_head[1];
    end
  end

  // CHECKS
  // Checked only once the reset is seen released, so an unknown reset checks nothing
  always @(posedge clk) begin
    if (rst_n) begin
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
        assert (!(in_free_head[0] ? slot_free[1] : slot_free[0])) else $error("in_free names a slot that is already free");
      end
      if (steer_take) begin
        assert ((steer_head[1:0] & slot_free) == 2'b00) else $error("steer returns a slot that is already free");
      end
      if (steer_branch) begin
        assert (out_ready_empty | drain_take) else $error("branch taken with an older result tile queued");
      end
      if (drain_take & (out_ready_head[1] != drain_epoch)) begin
        assert (move_next) else $error("result tile of a new epoch with no drain move");
      end
      if (read_push & ~fetch_tile_end) begin
        assert (fetch_burst != 6'd63) else $error("fetch tile longer than 64 bursts");
      end
      if (write_push & ~drain_tile_end) begin
        assert (drain_burst != 6'd63) else $error("drain tile longer than 64 bursts");
      end
    end
  end

endmodule
