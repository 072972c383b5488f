// AXI4 manager that reads tile bursts into the input banks and writes result bursts from the result banks.
module ssq_axi_mgr (
  input  wire          clk,            // clk_access
  input  wire          rst_n,
  // requests
  input  wire          issue_valid,
  input  wire          issue_write,
  input  wire [26:0]   issue_addr,
  input  wire [7:0]    issue_word,
  input  wire          issue_last,
  output wire          issue_ready,
  input  wire          flush_reads,
  // AXI4
  output wire [3:0]    m_axi_awid,
  output wire [31:0]   m_axi_awaddr,
  output wire [7:0]    m_axi_awlen,
  output wire          m_axi_awvalid,
  input  wire          m_axi_awready,
  output wire [127:0]  m_axi_wdata,
  output wire          m_axi_wlast,
  output wire          m_axi_wvalid,
  input  wire          m_axi_wready,
  input  wire [3:0]    m_axi_bid,
  input  wire [1:0]    m_axi_bresp,
  input  wire          m_axi_bvalid,
  output wire          m_axi_bready,
  output wire [3:0]    m_axi_arid,
  output wire [31:0]   m_axi_araddr,
  output wire [7:0]    m_axi_arlen,
  output wire          m_axi_arvalid,
  input  wire          m_axi_arready,
  input  wire [3:0]    m_axi_rid,
  input  wire [127:0]  m_axi_rdata,
  input  wire [1:0]    m_axi_rresp,
  input  wire          m_axi_rlast,
  input  wire          m_axi_rvalid,
  output wire          m_axi_rready,
  // input banks' port A (write only)
  output wire [7:0]    ib_a_en,        // one bit a bank
  output wire [7:0]    ib_a_addr,      // shared
  output wire [4*32-1:0] ib_a_din,     // banks k and k+4 share [32k+31:32k]
  // result banks' port B (read only)
  output wire          rb_b_en,
  output wire [7:0]    rb_b_addr,
  input  wire [4*32-1:0] rb_b_dout,
  // status
  output wire          fill_done,
  output wire          fill_slot,
  output wire          drain_done,
  output wire          drain_slot,
  output wire          reads_pending,
  output wire          writes_pending,
  output wire          write_response, // one-cycle pulse, the cycle after a B handshake
  output wire [2:0]    write_bursts,   // write bursts accepted and not answered
  output wire          ar_restart,     // first arvalid cycle of a burst requested after flush_reads
  output wire          axi_error       // one-cycle pulse
);

  // FIXED FIELDS
  assign m_axi_arid = 4'd0;
  assign m_axi_awid = 4'd0;
  assign m_axi_arlen = 8'd3;
  assign m_axi_awlen = 8'd1;

  // RESPONSE READY
  // rready and bready rise on the first edge after reset and stay high, since every beat and
  // response is always taken.
  reg response_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= 1'b1;
    end
  end

  assign m_axi_rready = response_ready;
  assign m_axi_bready = response_ready;

  // REQUEST ACCEPTANCE
  reg        ar_valid;
  reg        aw_valid;
  reg        job_valid;
  reg [3:0]  record_count;
  reg [2:0]  live_count;               // recorded bursts not dropped
  reg [2:0]  write_count;              // write bursts accepted and not answered

  // Dropped bursts keep their records until their beats are consumed, but only live ones count
  // toward the limit of four, so a restarted fetch never waits for the data it abandoned
  wire record_full = record_count[3] | live_count[2];
  wire write_full = write_count[2];
  wire read_room = ~ar_valid & ~record_full;
  wire write_room = ~aw_valid & ~job_valid & ~write_full;
  wire read_accept = issue_valid & ~issue_write & read_room;
  wire write_accept = issue_valid & issue_write & write_room;

  assign issue_ready = issue_write ? write_room : read_room;

  // READ ADDRESS
  reg [25:0] ar_addr;
  reg        restart_armed;
  reg        restart_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_addr <= 26'd0;
    end else if (read_accept) begin
      ar_valid <= 1'b1;
      ar_addr <= issue_addr[26:1];
    end else if (m_axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // A burst taken in the flush cycle itself is still an abandoned one
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_armed <= 1'b0;
      restart_first <= 1'b0;
    end else begin
      restart_first <= read_accept & restart_armed & ~flush_reads;
      if (flush_reads) begin
        restart_armed <= 1'b1;
      end else if (read_accept) begin
        restart_armed <= 1'b0;
      end
    end
  end

  assign m_axi_arvalid = ar_valid;
  assign m_axi_araddr = {ar_addr, 6'd0};
  assign ar_restart = restart_first;

  // READ RECORDS
  reg [2:0] record_head;
  reg [2:0] record_tail;
  reg [1:0] beat_index;

  wire [8*7-1:0] record_rows;          // bank word bits 7:1
  wire [7:0]     record_lasts;
  wire [7:0]     record_drops;

  wire [6:0] head_row = record_rows[7*record_head +: 7];
  wire       head_last = record_lasts[record_head];
  wire       head_drop = record_drops[record_head] | flush_reads;

  wire read_beat = m_axi_rvalid & response_ready;
  wire beat_final = (beat_index == 2'd3);
  wire record_pop = read_beat & beat_final;
  wire live_pop = record_pop & ~record_drops[record_head];
  wire bank_store = read_beat & ~head_drop;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_record
      localparam [2:0] INDEX = i;
      reg [6:0] row;
      reg       last;
      reg       drop;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          row <= 7'd0;
          last <= 1'b0;
          drop <= 1'b0;
        end else if (read_accept & (record_tail == INDEX)) begin
          row <= issue_word[7:1];
          last <= issue_last;
          drop <= flush_reads;
        end else if (flush_reads) begin
          drop <= 1'b1;
        end
      end
      assign record_rows[7*i +: 7] = row;
      assign record_lasts[i] = last;
      assign record_drops[i] = drop;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head <= 3'd0;
      record_tail <= 3'd0;
      record_count <= 4'd0;
      live_count <= 3'd0;
      beat_index <= 2'd0;
    end else begin
      if (read_accept) begin
        record_tail <= record_tail + 3'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 3'd1;
      end
      if (read_accept & ~record_pop) begin
        record_count <= record_count + 4'd1;
      end else if (record_pop & ~read_accept) begin
        record_count <= record_count - 4'd1;
      end
      if (flush_reads) begin
        live_count <= 3'd0;
      end else if (read_accept & ~live_pop) begin
        live_count <= live_count + 3'd1;
      end else if (live_pop & ~read_accept) begin
        live_count <= live_count - 3'd1;
      end
      if (read_beat) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // READ DATA TO INPUT BANKS
  // The beat register is also the bank write register, so rdata crosses no logic before it.
  // Even beats go to banks 0-3 and odd beats to banks 4-7, at word base + beat / 2.
  reg        bank_write_low;
  reg        bank_write_high;
  reg [7:0]  bank_addr;
  reg [95:0] bank_data;                // twelve bits of each pixel
  reg        fill_done_reg;
  reg        fill_slot_reg;
  reg        read_error;

  wire [95:0] beat_pixels;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_beat_pixel
      assign beat_pixels[12*i +: 12] = m_axi_rdata[16*i +: 12];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_low <= 1'b0;
      bank_write_high <= 1'b0;
      bank_addr <= 8'd0;
      bank_data <= 96'd0;
      fill_done_reg <= 1'b0;
      fill_slot_reg <= 1'b0;
      read_error <= 1'b0;
    end else begin
      bank_write_low <= bank_store & ~beat_index[0];
      bank_write_high <= bank_store & beat_index[0];
      fill_done_reg <= bank_store & beat_final & head_last;
      read_error <= read_beat & ((m_axi_rresp != 2'b00) | (m_axi_rid != 4'd0));
      if (bank_store) begin
        bank_addr <= {head_row, beat_index[1]};
        bank_data <= beat_pixels;
        fill_slot_reg <= head_row[6];
      end
    end
  end

  assign ib_a_en = {{4{bank_write_high}}, {4{bank_write_low}}};
  assign ib_a_addr = bank_addr;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_bank_pixel
      assign ib_a_din[16*i +: 16] = {4'd0, bank_data[12*i +: 12]};
    end
  endgenerate

  assign fill_done = fill_done_reg;
  assign fill_slot = fill_slot_reg;
  assign reads_pending = (record_count != 4'd0) | bank_write_low | bank_write_high;

  // WRITE ADDRESS
  reg [26:0] aw_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_addr <= 27'd0;
    end else if (write_accept) begin
      aw_valid <= 1'b1;
      aw_addr <= issue_addr;
    end else if (m_axi_awready) begin
      aw_valid <= 1'b0;
    end
  end

  assign m_axi_awvalid = aw_valid;
  assign m_axi_awaddr = {aw_addr, 5'd0};

  // RESULT BANK READS
  // A bank read is started only when the two data registers behind the bank will have room for
  // its beat, because DOUT is valid for one cycle only. A beat sent on W in the same cycle makes
  // room.
  reg [6:0]  job_row;
  reg        job_beat;
  reg        job_last;
  reg [1:0]  beats_held;               // beats read from the bank and not yet sent on W
  reg        read_valid;
  reg [7:0]  read_addr;
  reg        read_final;               // second beat of the burst
  reg        read_tile_end;

  wire w_sent;
  wire bank_read = job_valid & ((beats_held != 2'd2) | w_sent);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_row <= 7'd0;
      job_beat <= 1'b0;
      job_last <= 1'b0;
    end else if (write_accept) begin
      job_valid <= 1'b1;
      job_row <= issue_word[7:1];
      job_beat <= 1'b0;
      job_last <= issue_last;
    end else if (bank_read) begin
      job_valid <= ~job_beat;
      job_beat <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= 8'd0;
      read_final <= 1'b0;
      read_tile_end <= 1'b0;
    end else begin
      read_valid <= bank_read;
      if (bank_read) begin
        read_addr <= {job_row, job_beat};
        read_final <= job_beat;
        read_tile_end <= job_beat & job_last;
      end
    end
  end

  assign rb_b_en = read_valid;
  assign rb_b_addr = read_addr;

  // DOUT CAPTURE
  // DOUT of a read is valid in the cycle after the bank samples the address
  reg        dout_pending;
  reg        dout_pending_final;
  reg        dout_valid;
  reg [95:0] dout_data;
  reg        dout_final;
  reg        drain_done_reg;
  reg        drain_slot_reg;

  wire [95:0] dout_pixels;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_dout_pixel
      assign dout_pixels[12*i +: 12] = rb_b_dout[16*i +: 12];
    end
  endgenerate

  // WRITE DATA
  reg        w_valid;
  reg [95:0] w_data;
  reg        w_last;

  assign w_sent = w_valid & m_axi_wready;
  wire w_free = ~w_valid | m_axi_wready;
  wire dout_move = dout_valid & w_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_pending <= 1'b0;
      dout_pending_final <= 1'b0;
      dout_valid <= 1'b0;
      dout_data <= 96'd0;
      dout_final <= 1'b0;
      drain_done_reg <= 1'b0;
      drain_slot_reg <= 1'b0;
    end else begin
      dout_pending <= read_valid;
      dout_valid <= dout_pending | (dout_valid & ~w_free);
      drain_done_reg <= read_valid & read_tile_end;
      if (read_valid) begin
        dout_pending_final <= read_final;
        drain_slot_reg <= read_addr[7];
      end
      if (dout_pending) begin
        dout_data <= dout_pixels;
        dout_final <= dout_pending_final;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_data <= 96'd0;
      w_last <= 1'b0;
    end else begin
      if (w_free) begin
        w_valid <= dout_valid;
      end
      if (dout_move) begin
        w_data <= dout_data;
        w_last <= dout_final;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_held <= 2'd0;
    end else if (bank_read & ~w_sent) begin
      beats_held <= beats_held + 2'd1;
    end else if (w_sent & ~bank_read) begin
      beats_held <= beats_held - 2'd1;
    end
  end

  assign m_axi_wvalid = w_valid;
  assign m_axi_wlast = w_last;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_w_pixel
      assign m_axi_wdata[16*i +: 16] = {4'd0, w_data[12*i +: 12]};
    end
  endgenerate

  assign drain_done = drain_done_reg;
  assign drain_slot = drain_slot_reg;

  // WRITE RESPONSES
  reg response_seen;
  reg write_error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_seen <= 1'b0;
      write_error <= 1'b0;
    end else begin
      response_seen <= m_axi_bvalid & response_ready;
      write_error <= m_axi_bvalid & response_ready & ((m_axi_bresp != 2'b00) | (m_axi_bid != 4'd0));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 3'd0;
    end else if (write_accept & ~response_seen) begin
      write_count <= write_count + 3'd1;
    end else if (response_seen & ~write_accept) begin
      write_count <= write_count - 3'd1;
    end
  end

  assign writes_pending = (write_count != 3'd0);
  assign write_response = response_seen;
  assign write_bursts = write_count;
  assign axi_error = read_error | write_error;

  // CHECKS
  // An unknown reset counts as asserted, so nothing is judged before reset has acted.
  always @(posedge clk) begin
    if (rst_n) begin
      if (read_accept | write_accept) begin
        assert (!issue_word[0]) else $error("burst request on an odd bank word");
      end
      if (read_beat) begin
        assert (record_count != 4'd0) else $error("read beat with no burst outstanding");
      end
      if (response_seen) begin
        assert (write_count != 3'd0) else $error("write response with no burst outstanding");
      end
      if (dout_pending & dout_valid) begin
        assert (w_free) else $error("result bank data arrived with no room");
      end
    end
  end

endmodule
