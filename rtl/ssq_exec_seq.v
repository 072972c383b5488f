// Execute sequencer: descriptor table, loop nest, bundle issue and steers.
module ssq_exec_seq #(
  parameter LANES = 16
) (
  input  wire         clk,             // clk_exec
  input  wire         rst_n,
  // configuration
  input  wire         cfg_we,
  input  wire [5:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire [31:0]  cfg_rdata,
  // stream control
  input  wire         start,
  input  wire [1:0]   exe_first,
  output wire         exec_done,
  output wire         exec_active,
  output wire         bundle_issued,
  output wire         steer_posted,
  // tokens
  input  wire         in_ready_empty,
  input  wire [1:0]   in_ready_head,   // {epoch, slot}
  output wire         in_ready_pop,
  output wire         in_ready_flush,
  input  wire         out_free_empty,
  input  wire         out_free_head,   // slot
  output wire         out_free_pop,
  input  wire         in_free_full,
  output wire         in_free_push,
  output wire [1:0]   in_free_data,
  input  wire         out_ready_full,
  output wire         out_ready_push,
  output wire [1:0]   out_ready_data,
  input  wire         steer_full,
  output wire         steer_push,
  output wire [4:0]   steer_data,      // {kind, acc_desc[1:0], slot_mask[1:0]}
  // coefficient access from AHB
  input  wire         coef_req,
  input  wire         issue_hold,      // stall term kept for the lane gate's later revision
  input  wire         coef_we,
  input  wire [7:0]   coef_addr,
  input  wire [1:0]   coef_word,
  input  wire [31:0]  coef_wdata,
  output wire         coef_grant,
  // input banks' port B (E1 registers)
  output wire         ib_b_en,
  output wire [8*8-1:0] ib_b_addr,     // bank b at [8b+7:8b]
  // coefficient banks (E1 registers)
  output wire [1:0]   cb_en,
  output wire [1:0]   cb_we,
  output wire [1:0]   cb_half,         // 32-bit half mask for a write
  output wire [7:0]   cb_addr,
  output wire [63:0]  cb_din,
  // crossbar and lanes
  output wire         e2_rd_h0,
  output wire         e2_rd_h1,
  output wire         e2_rd_coef,
  output wire         e3_valid,
  output wire         e3_first,
  output wire [4:0]   e3_sel_base,
  output wire [3:0]   e3_w_off,
  output wire         e3_broadcast,
  output wire         e4_valid,
  output wire         e5_valid,
  output wire         e5_load,
  output wire         e6_close,
  output wire [3:0]   e6_shift,
  output wire         flag_clear,
  input  wire         any_sat,         // OR of the lanes' SAT flags
  input  wire         lane0_negative,
  // write-back
  output wire         wb_start,
  output wire         wb_slot,
  output wire [6:0]   wb_word,
  input  wire         wb_busy
);

  // SEQUENCER STATES
  localparam [2:0] S_IDLE    = 3'd0;
  localparam [2:0] S_ENTER   = 3'd1;   // a descriptor is entered
  localparam [2:0] S_INPLACE = 3'd2;   // in-place steer before the first tile
  localparam [2:0] S_WAIT    = 3'd3;   // input and result slot for the next tile
  localparam [2:0] S_RUN     = 3'd4;   // one bundle a cycle
  localparam [2:0] S_DRAIN   = 3'd5;   // tile end or branch point, pipeline draining
  localparam [2:0] S_BRANCH  = 3'd6;   // branch taken, steer to post
  localparam [2:0] S_POST    = 3'd7;   // tile end, tokens to post

  // DESCRIPTOR TABLE
  // Only the listed fields are stored. The control word keeps EXE_CTRL bits 27:16, 15:8 and 4:0.
  // Every read takes a descriptor's fields through a four-way multiplexer, so no select depends
  // on a computed bit position.
  localparam READ_ROW = 195;
  localparam RUN_ROW = 187;            // what the loops read, without the step bits they ignore

  wire [1:0] cfg_desc = cfg_addr[5:4];

  wire [4*READ_ROW-1:0] read_rows;
  wire [4*RUN_ROW-1:0]  run_rows;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_desc
      reg [31:0] count;
      reg [10:0] in_base;
      reg [47:0] in_steps;             // level l at [12l+11:12l]
      reg [7:0]  coef_base;
      reg [31:0] coef_steps;
      reg [6:0]  res_base;
      reg [31:0] res_steps;
      reg [24:0] control;

      wire selected = cfg_we & (cfg_desc == n);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 32'd0;
          in_base <= 11'd0;
          in_steps <= 48'd0;
          coef_base <= 8'd0;
          coef_steps <= 32'd0;
          res_base <= 7'd0;
          res_steps <= 32'd0;
          control <= 25'd0;
        end else if (selected) begin
          case (cfg_addr[3:0])
            4'd0:
              count <= cfg_wdata;
            4'd1:
              in_base <= cfg_wdata[10:0];
            4'd2:
              in_steps[11:0] <= cfg_wdata[11:0];
            4'd3:
              in_steps[23:12] <= cfg_wdata[11:0];
            4'd4:
              in_steps[35:24] <= cfg_wdata[11:0];
            4'd5:
              in_steps[47:36] <= cfg_wdata[11:0];
            4'd6:
              coef_base <= cfg_wdata[7:0];
            4'd7:
              coef_steps <= cfg_wdata;
            4'd8:
              res_base <= cfg_wdata[6:0];
            4'd9:
              res_steps <= cfg_wdata;
            4'd10:
              control <= {cfg_wdata[27:16], cfg_wdata[15:8], cfg_wdata[4:0]};
            default:
              ;
          endcase
        end
      end

      // The pointer wraps at 2,048 and the result word at 128, so the loops drop the steps' top bits
      assign read_rows[READ_ROW*n +: READ_ROW] = {control, res_steps, res_base, coef_steps, coef_base,
                                                  in_steps, in_base, count};
      assign run_rows[RUN_ROW*n +: RUN_ROW] = {control,
                                               res_steps[30:24], res_steps[22:16], res_steps[14:8], res_steps[6:0],
                                               res_base, coef_steps, coef_base,
                                               in_steps[46:36], in_steps[34:24], in_steps[22:12], in_steps[10:0],
                                               in_base, count};
    end
  endgenerate

  // Register reads
  reg  [READ_ROW-1:0] read_row;
  reg  [31:0]         read_word;

  always @(*) begin
    case (cfg_desc)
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

  wire [24:0] read_control;
  wire [31:0] read_res_steps;
  wire [6:0]  read_res_base;
  wire [31:0] read_coef_steps;
  wire [7:0]  read_coef_base;
  wire [47:0] read_in_steps;
  wire [10:0] read_in_base;
  wire [31:0] read_count;

  assign {read_control, read_res_steps, read_res_base, read_coef_steps, read_coef_base,
          read_in_steps, read_in_base, read_count} = read_row;

  always @(*) begin
    case (cfg_addr[3:0])
      4'd0:
        read_word = read_count;
      4'd1:
        read_word = {21'd0, read_in_base};
      4'd2:
        read_word = {20'd0, read_in_steps[11:0]};
      4'd3:
        read_word = {20'd0, read_in_steps[23:12]};
      4'd4:
        read_word = {20'd0, read_in_steps[35:24]};
      4'd5:
        read_word = {20'd0, read_in_steps[47:36]};
      4'd6:
        read_word = {24'd0, read_coef_base};
      4'd7:
        read_word = read_coef_steps;
      4'd8:
        read_word = {25'd0, read_res_base};
      4'd9:
        read_word = read_res_steps;
      4'd10:
        read_word = {4'd0, read_control[24:13], read_control[12:5], 3'd0, read_control[4:0]};
      default:
        read_word = 32'd0;
    endcase
  end

  assign cfg_rdata = read_word;

  // CURRENT DESCRIPTOR
  reg  [1:0]         current;
  reg  [RUN_ROW-1:0] run_row;

  always @(*) begin
    case (current)
      2'd0:
        run_row = run_rows[0 +: RUN_ROW];
      2'd1:
        run_row = run_rows[RUN_ROW +: RUN_ROW];
      2'd2:
        run_row = run_rows[2*RUN_ROW +: RUN_ROW];
      default:
        run_row = run_rows[3*RUN_ROW +: RUN_ROW];
    endcase
  end

  wire [24:0] cur_control;
  wire [27:0] cur_res_steps;           // level l at [7l+6:7l]
  wire [6:0]  cur_res_base;
  wire [31:0] cur_coef_steps;
  wire [7:0]  cur_coef_base;
  wire [43:0] cur_in_steps;            // level l at [11l+10:11l]
  wire [10:0] cur_in_base;
  wire [31:0] cur_count;

  assign {cur_control, cur_res_steps, cur_res_base, cur_coef_steps, cur_coef_base,
          cur_in_steps, cur_in_base, cur_count} = run_row;

  wire [3:0] cur_shift = cur_control[3:0];
  wire       cur_broadcast = cur_control[4];
  wire [7:0] cur_tiles = cur_control[12:5];
  wire [1:0] cur_next = cur_control[14:13];
  wire       cur_last = cur_control[15];
  wire       cur_in_place = cur_control[16];
  wire [1:0] cur_br_level = cur_control[18:17];
  wire [1:0] cur_br_cond = cur_control[20:19];
  wire [1:0] cur_br_exe = cur_control[22:21];
  wire [1:0] cur_steer_acc = cur_control[24:23];

  wire [3:0] count_zero;

  assign count_zero[0] = (cur_count[7:0] == 8'd0);
  assign count_zero[1] = (cur_count[15:8] == 8'd0);
  assign count_zero[2] = (cur_count[23:16] == 8'd0);
  assign count_zero[3] = (cur_count[31:24] == 8'd0);

  // SEQUENCER REGISTERS
  reg  [2:0]  state;
  reg  [7:0]  tile_count;
  reg         epoch;
  reg         in_held;            // an input slot is held for the current or next tile
  reg         in_slot;
  reg  [1:0]  res_owned;          // result slots owned by execute
  reg         res_next;           // result slot for the next tile
  reg         res_slot;           // result slot of the current tile
  reg         tile_end;           // the drain follows the last bundle of a tile
  reg         branch_point;       // the drain follows a branch point
  reg         done;
  reg         active;
  reg         close_last;         // a closing bundle issued in the previous cycle
  reg  [3:0]  shift;
  reg         broadcast;

  // LOOP STATE
  reg  [31:0] index;              // level l at [8l+7:8l]
  reg  [3:0]  terminal;           // level l at its last value
  reg  [1:0]  level;              // lowest level not at its last value
  reg  [10:0] in_step;            // steps of that level
  reg  [7:0]  coef_step;
  reg  [6:0]  res_step;
  reg  [10:0] pointer;
  reg  [7:0]  coef_vector;
  reg  [6:0]  res_word;
  reg  [9:0]  window;             // window base W, bits 10:1

  // HALF 1 PRELOAD
  wire        preload_due;        // the next bundle needs half 1 loaded before it issues
  wire        preload;            // issue cycle that only reads W + 16 into half 1
  wire        half1_loaded;       // half 1 holds W + 16 for the next bundle
  wire        e1_preload;
  wire [6:0]  row_word;           // words that an index-0 read or a preload starts from
  wire [6:0]  row_word_next;

  // PIPELINE REGISTERS
  reg         e1_valid;
  reg         e1_read;
  reg         e1_coef;
  reg         e1_rd_h0;
  reg         e1_rd_h1;
  reg         e1_first;
  reg  [4:0]  e1_sel_base;
  reg  [3:0]  e1_w_off;
  reg         e1_load;
  reg         e1_close;
  reg  [6:0]  e1_word;
  reg  [63:0] e1_bank_addr;
  reg  [1:0]  e1_cb_en;
  reg  [1:0]  e1_cb_we;
  reg  [1:0]  e1_cb_half;
  reg  [7:0]  e1_cb_addr;
  reg  [31:0] e1_cb_data;

  reg         e2_valid;
  reg         e2_h0;
  reg         e2_h1;
  reg         e2_coef;
  reg         e2_first;
  reg  [4:0]  e2_sel_base;
  reg  [3:0]  e2_w_off;
  reg         e2_load;
  reg         e2_close;
  reg  [6:0]  e2_word;

  reg         e3_valid_q;
  reg         e3_first_q;
  reg  [4:0]  e3_sel_base_q;
  reg  [3:0]  e3_w_off_q;
  reg         e3_load;
  reg         e3_close;
  reg  [6:0]  e3_word;

  reg         e4_valid_q;
  reg         e4_load;
  reg         e4_close;
  reg  [6:0]  e4_word;

  reg         e5_valid_q;
  reg         e5_load_q;
  reg         e5_close;
  reg  [6:0]  e5_word;

  reg         e6_close_q;
  reg  [6:0]  e6_word;

  reg         wb_first;           // W1, later write-back stages are in wb_busy
  reg  [6:0]  wb_word_q;

  // ISSUE DECISION
  // Every term is a register, so the decision is a few gates deep and the wide loads hang off it.
  wire running = (state == S_RUN);
  wire bundle_close = terminal[0] & terminal[1];
  wire close_stall = close_last & bundle_close;
  wire issue = running & ~coef_req & ~close_stall & ~preload_due & ~issue_hold;
  wire coef_slot = coef_req;

  // Branch point: BR_LEVEL and every level below it at their last values
  wire [3:0] br_mask = {cur_br_level == 2'd3, cur_br_level[1], |cur_br_level, 1'b1};
  wire       br_end = &(terminal | ~br_mask);
  wire       br_enabled = |cur_br_cond;
  wire       tile_last = &terminal;
  wire       stop = tile_last | (br_enabled & br_end);

  // LOOP STEP
  // The lowest level that is not at its last value advances, and the levels below it rewind.
  // Each level compares its own incremented index, so the level choice only selects at the end.
  wire [31:0] index_plus;
  wire [3:0]  hit;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_compare
      assign index_plus[8*m +: 8] = index[8*m +: 8] + 8'd1;
      assign hit[m] = (index_plus[8*m +: 8] == cur_count[8*m +: 8]);
    end
  endgenerate

  wire [3:0] rewind = {1'b0, level == 2'd3, level[1], |level};
  wire [3:0] advance = {level == 2'd3, level == 2'd2, level == 2'd1, level == 2'd0};
  wire [31:0] index_next;
  wire [3:0]  terminal_next;

  generate
    for (m = 0; m < 4; m = m + 1) begin : g_level
      assign index_next[8*m +: 8] = rewind[m] ? 8'd0 : advance[m] ? index_plus[8*m +: 8] : index[8*m +: 8];
      assign terminal_next[m] = rewind[m] ? count_zero[m] : advance[m] ? hit[m] : terminal[m];
    end
  endgenerate

  // Level of the bundle after this one, and of a tile's first bundle
  wire [1:0] level_next = ~terminal_next[0] ? 2'd0 : ~terminal_next[1] ? 2'd1 : ~terminal_next[2] ? 2'd2 : 2'd3;
  wire [1:0] level_first = ~count_zero[0] ? 2'd0 : ~count_zero[1] ? 2'd1 : ~count_zero[2] ? 2'd2 : 2'd3;

  wire [10:0] pointer_next = pointer + in_step;
  wire [7:0]  coef_next = coef_vector + coef_step;
  wire [6:0]  res_word_next = res_word + res_step;

  // BUNDLE FIELDS
  wire index0_zero = (index[7:0] == 8'd0);
  wire index0_one = (index[7:0] == 8'd1);
  wire index1_zero = (index[15:8] == 8'd0);
  wire bundle_read = index0_zero | index0_one;
  wire bundle_load = index0_zero & index1_zero;

  // Half 0 reads from W = P rounded down to even, half 1 from W + 16 one bundle later
  wire [6:0] pointer_word_next = pointer[10:4] + 7'd1;
  wire [6:0] window_word_next = window[9:3] + 7'd1;
  wire [6:0] window_word_after = window[9:3] + 7'd2;
  wire [6:0] word_low = index0_zero ? row_word : window_word_next;
  wire [6:0] word_high = index0_zero ? row_word_next : window_word_after;
  wire [2:0] pair_offset = index0_zero ? pointer[3:1] : window[2:0];
  wire [4:0] sel_base = index0_zero ? {4'd0, pointer[0]} : pointer[4:0] - {window[3:0], 1'b0};
  wire [3:0] w_off = {pair_offset, 1'b0};

  // Bank b holds pixels 2b and 2b+1, so banks below the window's start read the next word
  wire [63:0] bank_addr;
  wire [7:0]  below_offset = ~(8'hff << pair_offset);

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      assign bank_addr[8*b +: 8] = {in_slot, below_offset[b] ? word_high : word_low};
    end
  endgenerate

  // TILE CONTROL
  wire in_token = ~in_ready_empty & (in_ready_head[1] == epoch);
  wire in_available = in_held | in_token;
  wire res_available = res_next ? res_owned[1] : res_owned[0];
  wire res_held = res_slot ? res_owned[1] : res_owned[0];
  wire waiting = (state == S_WAIT);
  wire tile_start = waiting & in_available & res_available;

  wire drained = ~(e1_valid | e2_valid | e3_valid_q | e4_valid_q | e5_valid_q | e6_close_q)
               & ~(wb_first | wb_busy);

  wire branch_flag = (cur_br_cond == 2'd1) ? any_sat : (cur_br_cond == 2'd2) ? lane0_negative : 1'b0;
  wire branch_test = (state == S_DRAIN) & drained & branch_point;
  wire branch_taken = branch_test & branch_flag;

  wire tile_post = (state == S_POST) & ~in_free_full & ~out_ready_full;
  wire [1:0] res_posted = {2{tile_post}} & {res_slot, ~res_slot};
  wire [1:0] res_returned = {2{~out_free_empty}} & {out_free_head, ~out_free_head};
  wire descriptor_end = (tile_count == cur_tiles);

  wire steer_branch = (state == S_BRANCH) & ~steer_full;
  wire steer_in_place = (state == S_INPLACE) & ~steer_full;
  wire steer = steer_branch | steer_in_place;

  // Returned input slots: the held one and the one queued in in_ready. A second queued token
  // would need a refill within the few cycles between a tile's end and the steer, so none is missed.
  wire [1:0] held_mask = in_held ? (in_slot ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] queued_mask = in_token ? (in_ready_head[0] ? 2'b10 : 2'b01) : 2'b00;

  // STATE MACHINE
  reg [2:0] state_next;

  always @(*) begin
    state_next = state;
    case (state)
      S_ENTER:
        state_next = cur_in_place ? S_INPLACE : S_WAIT;
      S_INPLACE:
        if (steer_in_place) begin
          state_next = S_WAIT;
        end
      S_WAIT:
        if (tile_start) begin
          state_next = S_RUN;
        end
      S_RUN:
        if (issue & stop) begin
          state_next = S_DRAIN;
        end
      S_DRAIN:
        if (drained) begin
          if (branch_taken) begin
            state_next = S_BRANCH;
          end else if (tile_end) begin
            state_next = S_POST;
          end else begin
            state_next = S_RUN;
          end
        end
      S_BRANCH:
        if (steer_branch) begin
          state_next = S_ENTER;
        end
      S_POST:
        if (tile_post) begin
          if (~descriptor_end) begin
            state_next = S_WAIT;
          end else if (cur_last) begin
            state_next = S_IDLE;
          end else begin
            state_next = S_ENTER;
          end
        end
      default:
        state_next = S_IDLE;
    endcase
    if (start) begin
      state_next = S_ENTER;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      current <= 2'd0;
      tile_count <= 8'd0;
      epoch <= 1'b0;
      in_held <= 1'b0;
      in_slot <= 1'b0;
      res_owned <= 2'b00;
      res_next <= 1'b0;
      res_slot <= 1'b0;
      tile_end <= 1'b0;
      branch_point <= 1'b0;
      done <= 1'b0;
      shift <= 4'd0;
      broadcast <= 1'b0;
    end else if (start) begin
      state <= state_next;
      current <= exe_first;
      tile_count <= 8'd0;
      epoch <= 1'b0;
      in_held <= 1'b0;
      res_owned <= 2'b11;
      res_next <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;

      // Descriptor and tile count
      if (state == S_ENTER) begin
        tile_count <= 8'd0;
      end else if (tile_post & ~descriptor_end) begin
        tile_count <= tile_count + 8'd1;
      end
      if (steer_branch) begin
        current <= cur_br_exe;
      end else if (tile_post & descriptor_end) begin
        current <= cur_next;
      end

      // Input slot
      if (steer) begin
        in_held <= 1'b0;
        epoch <= ~epoch;
      end else if (tile_post) begin
        in_held <= 1'b0;
      end else if (waiting & ~in_held & in_token) begin
        in_held <= 1'b1;
        in_slot <= in_ready_head[0];
      end

      // Result slots: a returned slot is never the one being posted
      res_owned <= (res_owned & ~res_posted) | res_returned;
      if (tile_post) begin
        res_next <= ~res_slot;
      end
      if (tile_start) begin
        res_slot <= res_next;
        shift <= cur_shift;
        broadcast <= cur_broadcast;
      end

      // Drain cause
      if (issue) begin
        tile_end <= tile_last;
        branch_point <= br_enabled & br_end;
      end

      if (tile_post & descriptor_end & cur_last) begin
        done <= 1'b1;
      end
    end
  end

  // STEP SELECTION
  // Steps of the level that advances when the next bundle issues, so the loop step is one add
  wire [1:0]  step_level = tile_start ? level_first : level_next;
  reg  [10:0] in_step_select;
  reg  [7:0]  coef_step_select;
  reg  [6:0]  res_step_select;

  always @(*) begin
    case (step_level)
      2'd0: begin
        in_step_select = cur_in_steps[10:0];
        coef_step_select = cur_coef_steps[7:0];
        res_step_select = cur_res_steps[6:0];
      end
      2'd1: begin
        in_step_select = cur_in_steps[21:11];
        coef_step_select = cur_coef_steps[15:8];
        res_step_select = cur_res_steps[13:7];
      end
      2'd2: begin
        in_step_select = cur_in_steps[32:22];
        coef_step_select = cur_coef_steps[23:16];
        res_step_select = cur_res_steps[20:14];
      end
      default: begin
        in_step_select = cur_in_steps[43:33];
        coef_step_select = cur_coef_steps[31:24];
        res_step_select = cur_res_steps[27:21];
      end
    endcase
  end

  // LOOP REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 32'd0;
      terminal <= 4'd0;
      level <= 2'd0;
      in_step <= 11'd0;
      coef_step <= 8'd0;
      res_step <= 7'd0;
      pointer <= 11'd0;
      coef_vector <= 8'd0;
      res_word <= 7'd0;
      window <= 10'd0;
    end else if (tile_start) begin
      index <= 32'd0;
      terminal <= count_zero;
      level <= level_first;
      in_step <= in_step_select;
      coef_step <= coef_step_select;
      res_step <= res_step_select;
      pointer <= cur_in_base;
      coef_vector <= cur_coef_base;
      res_word <= cur_res_base;
    end else if (issue) begin
      index <= index_next;
      terminal <= terminal_next;
      level <= level_next;
      in_step <= in_step_select;
      coef_step <= coef_step_select;
      res_step <= res_step_select;
      pointer <= pointer_next;
      coef_vector <= coef_next;
      res_word <= res_word_next;
      if (index0_zero) begin
        window <= pointer[10:1];
      end
    end
  end

  // HALF 1 PRELOAD
  // At 16 lanes a level-0 index 0 bundle from odd P reaches window offset 16, which its own
  // read does not cover. It is preceded by one issue cycle that reads W + 16 into half 1 and
  // leaves the lanes and loops alone. The flag that asks for it is set one step ahead, from the
  // level that advances and the pointer's low bit, so the issue decision still reads a register.
  generate
    if (LANES == 16) begin : g_preload
      reg due;
      reg loaded;
      reg e1_read_h1;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          due <= 1'b0;
          loaded <= 1'b0;
        end else if (tile_start) begin
          due <= ~cur_broadcast & cur_in_base[0];
          loaded <= 1'b0;
        end else if (issue) begin
          due <= (|level) & ~broadcast & (pointer[0] ^ in_step[0]);
          loaded <= 1'b0;
        end else if (preload) begin
          due <= 1'b0;
          loaded <= 1'b1;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          e1_read_h1 <= 1'b0;
        end else begin
          e1_read_h1 <= preload;
        end
      end

      assign preload_due = due;
      assign preload = running & ~coef_req & due & ~issue_hold;
      assign half1_loaded = loaded;
      assign e1_preload = e1_read_h1;
      assign row_word = due ? pointer_word_next : pointer[10:4];
      assign row_word_next = due ? pointer[10:4] + 7'd2 : pointer_word_next;
    end else begin : g_no_preload
      assign preload_due = 1'b0;
      assign preload = 1'b0;
      assign half1_loaded = 1'b0;
      assign e1_preload = 1'b0;
      assign row_word = pointer[10:4];
      assign row_word_next = pointer_word_next;
    end
  endgenerate

  // E1 AND LATER VALID BITS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_last <= 1'b0;
      e1_valid <= 1'b0;
      e1_read <= 1'b0;
      e1_coef <= 1'b0;
      e1_cb_en <= 2'b00;
      e1_cb_we <= 2'b00;
      e2_valid <= 1'b0;
      e2_h0 <= 1'b0;
      e2_h1 <= 1'b0;
      e2_coef <= 1'b0;
      e3_valid_q <= 1'b0;
      e4_valid_q <= 1'b0;
      e5_valid_q <= 1'b0;
      e6_close_q <= 1'b0;
      wb_first <= 1'b0;
      active <= 1'b0;
    end else begin
      close_last <= issue & bundle_close;
      e1_valid <= issue;
      e1_read <= (issue & bundle_read) | preload;
      e1_coef <= issue | (coef_slot & ~coef_we);
      if (issue) begin
        e1_cb_en <= 2'b11;
        e1_cb_we <= 2'b00;
      end else if (coef_slot & coef_we) begin
        e1_cb_en <= coef_word[1] ? 2'b10 : 2'b01;
        e1_cb_we <= coef_word[1] ? 2'b10 : 2'b01;
      end else if (coef_slot) begin
        e1_cb_en <= 2'b11;
        e1_cb_we <= 2'b00;
      end else begin
        e1_cb_en <= 2'b00;
        e1_cb_we <= 2'b00;
      end
      e2_valid <= e1_valid;
      e2_h0 <= e1_valid & e1_rd_h0;
      e2_h1 <= (e1_valid & e1_rd_h1) | e1_preload;
      e2_coef <= e1_coef;
      e3_valid_q <= e2_valid;
      e4_valid_q <= e3_valid_q;
      e5_valid_q <= e4_valid_q;
      e6_close_q <= e5_valid_q & e5_close;
      wb_first <= e6_close_q;
      active <= (state != S_IDLE) | e1_valid | e2_valid | e3_valid_q | e4_valid_q | e5_valid_q
              | e6_close_q | wb_first | wb_busy | e1_coef | e2_coef;
    end
  end

  // E1 AND LATER FIELDS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_rd_h0 <= 1'b0;
      e1_rd_h1 <= 1'b0;
      e1_first <= 1'b0;
      e1_sel_base <= 5'd0;
      e1_w_off <= 4'd0;
      e1_load <= 1'b0;
      e1_close <= 1'b0;
      e1_word <= 7'd0;
      e1_bank_addr <= 64'd0;
      e1_cb_half <= 2'b00;
      e1_cb_addr <= 8'd0;
      e1_cb_data <= 32'd0;
      e2_first <= 1'b0;
      e2_sel_base <= 5'd0;
      e2_w_off <= 4'd0;
      e2_load <= 1'b0;
      e2_close <= 1'b0;
      e2_word <= 7'd0;
      e3_first_q <= 1'b0;
      e3_sel_base_q <= 5'd0;
      e3_w_off_q <= 4'd0;
      e3_load <= 1'b0;
      e3_close <= 1'b0;
      e3_word <= 7'd0;
      e4_load <= 1'b0;
      e4_close <= 1'b0;
      e4_word <= 7'd0;
      e5_load_q <= 1'b0;
      e5_close <= 1'b0;
      e5_word <= 7'd0;
      e6_word <= 7'd0;
      wb_word_q <= 7'd0;
    end else begin
      if (issue) begin
        e1_rd_h0 <= index0_zero;
        e1_rd_h1 <= index0_one;
        e1_first <= index0_zero & ~half1_loaded;
        e1_sel_base <= sel_base;
        e1_w_off <= w_off;
        e1_load <= bundle_load;
        e1_close <= bundle_close;
        e1_word <= res_word;
        e1_cb_addr <= coef_vector;
      end else if (coef_slot) begin
        e1_cb_addr <= coef_addr;
      end
      if ((issue & bundle_read) | preload) begin
        e1_bank_addr <= bank_addr;
      end
      if (coef_slot & coef_we) begin
        e1_cb_half <= coef_word[0] ? 2'b10 : 2'b01;
        e1_cb_data <= coef_wdata;
      end
      if (e1_valid) begin
        e2_first <= e1_first;
        e2_sel_base <= e1_sel_base;
        e2_w_off <= e1_w_off;
        e2_load <= e1_load;
        e2_close <= e1_close;
        e2_word <= e1_word;
      end
      if (e2_valid) begin
        e3_first_q <= e2_first;
        e3_sel_base_q <= e2_sel_base;
        e3_w_off_q <= e2_w_off;
        e3_load <= e2_load;
        e3_close <= e2_close;
        e3_word <= e2_word;
      end
      if (e3_valid_q) begin
        e4_load <= e3_load;
        e4_close <= e3_close;
        e4_word <= e3_word;
      end
      if (e4_valid_q) begin
        e5_load_q <= e4_load;
        e5_close <= e4_close;
        e5_word <= e4_word;
      end
      if (e5_valid_q & e5_close) begin
        e6_word <= e5_word;
      end
      if (e6_close_q) begin
        wb_word_q <= e6_word;
      end
    end
  end

  // OUTPUTS
  assign exec_done = done;
  assign exec_active = active;
  assign bundle_issued = issue;
  assign steer_posted = steer;

  assign in_ready_pop = waiting & ~in_held & ~in_ready_empty;
  assign in_ready_flush = steer | start;
  assign out_free_pop = ~out_free_empty;
  assign in_free_push = tile_post;
  assign in_free_data = {epoch, in_slot};
  assign out_ready_push = tile_post;
  assign out_ready_data = {epoch, res_slot};
  assign steer_push = steer;
  assign steer_data = {steer_in_place, cur_steer_acc, held_mask | queued_mask};

  assign coef_grant = coef_slot;

  assign ib_b_en = e1_read;
  assign ib_b_addr = e1_bank_addr;
  assign cb_en = e1_cb_en;
  assign cb_we = e1_cb_we;
  assign cb_half = e1_cb_half;
  assign cb_addr = e1_cb_addr;
  assign cb_din = {e1_cb_data, e1_cb_data};

  assign e2_rd_h0 = e2_h0;
  assign e2_rd_h1 = e2_h1;
  assign e2_rd_coef = e2_coef;
  assign e3_valid = e3_valid_q;
  assign e3_first = e3_first_q;
  assign e3_sel_base = e3_sel_base_q;
  assign e3_w_off = e3_w_off_q;
  assign e3_broadcast = broadcast;
  assign e4_valid = e4_valid_q;
  assign e5_valid = e5_valid_q;
  assign e5_load = e5_load_q;
  assign e6_close = e6_close_q;
  assign e6_shift = shift;
  assign flag_clear = branch_test | start;

  assign wb_start = wb_first;
  assign wb_slot = res_slot;
  assign wb_word = wb_word_q;

  // CHECKS
  // Checked only once the reset is seen released, so an unknown reset checks nothing
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!issue || active) else $error("bundle issued while the sequencer reads as idle");
      assert (!(issue && close_last && bundle_close)) else $error("closing bundle issued right after a closing bundle");
      assert (!(issue && coef_slot)) else $error("bundle issued in a coefficient access slot");
      assert (!(issue && !cur_broadcast && (sel_base + LANES > 32))) else $error("lane window offset past 31");
      assert (!(issue && !broadcast && index0_zero && ({27'd0, sel_base} + LANES > 16) && !half1_loaded))
        else $error("index-0 bundle reaches window half 1 without a preload");
      assert (!(preload && !(index0_zero && !broadcast && ({27'd0, sel_base} + LANES > 16))))
        else $error("preload for a bundle that stays in window half 0");
      assert (!(preload && (issue || coef_slot))) else $error("preload shares its cycle with a bundle or a coefficient access");
      assert (!(half1_loaded && !running)) else $error("preloaded window half 1 left without its bundle");
      assert (!(steer && !drained)) else $error("steer posted with bundles in flight");
      assert (!(tile_post && !drained)) else $error("tile posted before its last write-back");
      assert (!(in_free_push && in_free_full)) else $error("in_free pushed while full");
      assert (!(out_ready_push && out_ready_full)) else $error("out_ready pushed while full");
      assert (!(steer_push && steer_full)) else $error("steer pushed while full");
      assert (!(tile_post && !res_held)) else $error("result slot posted without being owned");
      assert (!((res_returned & res_owned) != 2'b00 && state != S_IDLE)) else $error("out_free returned an owned slot");
    end
  end

endmodule
