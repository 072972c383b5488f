// Memory request arbiter that queues tile reads and result writes and serves a pending read first.
module ssq_mem_arb (
  input  wire         clk,             // clk_access
  input  wire         rst_n,
  input  wire         rd_req_valid,
  input  wire [25:0]  rd_req_addr,
  input  wire [7:0]   rd_req_word,
  input  wire         rd_req_last,
  output wire         rd_req_ready,    // read queue not full
  input  wire         wr_req_valid,
  input  wire [26:0]  wr_req_addr,
  input  wire [7:0]   wr_req_word,
  input  wire         wr_req_last,
  output wire         wr_req_ready,    // a write entry is free or released this cycle
  input  wire         flush_reads,
  output wire         issue_valid,
  output wire         issue_write,
  output wire [26:0]  issue_addr,      // bits 31:5 (a read has bit 5 clear)
  output wire [7:0]   issue_word,
  output wire         issue_last,
  input  wire         issue_ready,     // the manager takes the request this cycle
  input  wire         write_response,  // the oldest issued write is answered
  input  wire [2:0]   write_bursts,    // the manager's count, for the checks only
  output wire         arb_empty
);

  localparam READ_BITS = 35;           // {addr, word, last}

  // READ QUEUE
  reg        read_head;
  reg        read_tail;
  reg [1:0]  read_count;

  wire read_empty = (read_count == 2'd0);
  wire read_full = read_count[1];

  wire [2*READ_BITS-1:0] read_entries;
  wire [READ_BITS-1:0]   read_first = read_entries[READ_BITS*read_head +: READ_BITS];

  // WRITE QUEUE
  // An entry stays after the manager takes it, marked issued, until its write response arrives.
  // AXI4 orders nothing between the channels, so a read has to be compared with every write the
  // memory may not have done yet. Responses return in order and release the oldest entry.
  reg [1:0]  write_head;               // oldest entry in use
  reg [1:0]  write_next;               // oldest waiting entry
  reg [1:0]  write_tail;

  wire [3:0]      write_used;
  wire [3:0]      write_issued;
  wire [4*27-1:0] write_addrs;         // bits 31:5 of each entry
  wire [4*8-1:0]  write_words;
  wire [3:0]      write_lasts;

  wire [3:0] write_waiting = write_used & ~write_issued;
  wire write_full = &write_used;
  wire write_empty = ~|write_used;

  // CHOICE
  // A pending read always goes first. The offer passes one kept buffer, the net that the
  // write-first revision drives instead.
  wire read_offer;

  ssq_hook_buf u_read_offer (
    .a (~read_empty),
    .y (read_offer)
  );

  wire serve_write = ~read_offer;

  assign issue_valid = read_offer | (|write_waiting);
  assign issue_write = serve_write;
  assign issue_addr = serve_write ? write_addrs[27*write_next +: 27] : {read_first[34:9], 1'b0};
  assign issue_word = serve_write ? write_words[8*write_next +: 8] : read_first[8:1];
  assign issue_last = serve_write ? write_lasts[write_next] : read_first[0];

  // A full queue takes a write in the cycle its oldest entry is released, so that holding issued
  // entries costs the drain no cycle when four writes are outstanding.
  assign rd_req_ready = ~read_full;
  assign wr_req_ready = ~write_full | write_response;
  assign arb_empty = read_empty & write_empty;

  // A request pushed in the flush cycle belongs to the abandoned fetch, so it is dropped too
  wire read_push = rd_req_valid & ~read_full & ~flush_reads;
  wire read_pop = issue_valid & ~serve_write & issue_ready;
  wire write_push = wr_req_valid & wr_req_ready;
  wire write_take = issue_valid & serve_write & issue_ready;
  wire write_release = write_response;

  // READ POINTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head <= 1'b0;
      read_tail <= 1'b0;
      read_count <= 2'd0;
    end else if (flush_reads) begin
      read_head <= 1'b0;
      read_tail <= 1'b0;
      read_count <= 2'd0;
    end else begin
      if (read_push) begin
        read_tail <= ~read_tail;
      end
      if (read_pop) begin
        read_head <= ~read_head;
      end
      if (read_push & ~read_pop) begin
        read_count <= read_count + 2'd1;
      end else if (read_pop & ~read_push) begin
        read_count <= read_count - 2'd1;
      end
    end
  end

  // WRITE POINTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_head <= 2'd0;
      write_next <= 2'd0;
      write_tail <= 2'd0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 2'd1;
      end
      if (write_take) begin
        write_next <= write_next + 2'd1;
      end
      if (write_release) begin
        write_head <= write_head + 2'd1;
      end
    end
  end

  // ENTRIES
  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_read
      localparam [0:0] INDEX = i;
      reg [READ_BITS-1:0] entry;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= {READ_BITS{1'b0}};
        end else if (read_push & (read_tail == INDEX)) begin
          entry <= {rd_req_addr, rd_req_word, rd_req_last};
        end
      end
      assign read_entries[READ_BITS*i +: READ_BITS] = entry;
    end

    // A push into a full queue reuses the entry released in the same cycle, so it wins
    for (i = 0; i < 4; i = i + 1) begin : g_write
      localparam [1:0] INDEX = i;
      reg [26:0] addr;
      reg [7:0]  word;
      reg        last;
      reg        used;
      reg        issued;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          addr <= 27'd0;
          word <= 8'd0;
          last <= 1'b0;
        end else if (write_push & (write_tail == INDEX)) begin
          addr <= wr_req_addr;
          word <= wr_req_word;
          last <= wr_req_last;
        end
      end
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          used <= 1'b0;
          issued <= 1'b0;
        end else if (write_push & (write_tail == INDEX)) begin
          used <= 1'b1;
          issued <= 1'b0;
        end else if (write_release & (write_head == INDEX)) begin
          used <= 1'b0;
          issued <= 1'b0;
        end else if (write_take & (write_next == INDEX)) begin
          issued <= 1'b1;
        end
      end
      assign write_addrs[27*i +: 27] = addr;
      assign write_words[8*i +: 8] = word;
      assign write_lasts[i] = last;
      assign write_used[i] = used;
      assign write_issued[i] = issued;
    end
  endgenerate

  // CHECKS
  // Checked only once the reset is seen released, so an unknown reset checks nothing
  wire [2:0] issued_count = {2'd0, write_issued[0]} + {2'd0, write_issued[1]}
                          + {2'd0, write_issued[2]} + {2'd0, write_issued[3]};

  always @(posedge clk) begin
    if (rst_n) begin
      assert (issued_count == write_bursts) else $error("issued write entries differ from the write bursts outstanding");
      if (write_response) begin
        assert (write_issued[write_head]) else $error("write response with no issued write entry");
      end
    end
  end

endmodule
