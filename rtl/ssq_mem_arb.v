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
  output wire         wr_req_ready,    // write queue not full
  input  wire         flush_reads,
  output wire         issue_valid,
  output wire         issue_write,
  output wire [26:0]  issue_addr,      // bits 31:5 (a read has bit 5 clear)
  output wire [7:0]   issue_word,
  output wire         issue_last,
  input  wire         issue_ready,     // the manager takes the request this cycle
  output wire         arb_empty
);

  localparam READ_BITS = 35;           // {addr, word, last}
  localparam WRITE_BITS = 36;

  // READ QUEUE
  reg        read_head;
  reg        read_tail;
  reg [1:0]  read_count;

  wire read_empty = (read_count == 2'd0);
  wire read_full = read_count[1];

  wire [2*READ_BITS-1:0] read_entries;
  wire [READ_BITS-1:0]   read_first = read_entries[READ_BITS*read_head +: READ_BITS];

  // WRITE QUEUE
  reg [1:0]  write_head;
  reg [1:0]  write_tail;
  reg [2:0]  write_count;

  wire write_empty = (write_count == 3'd0);
  wire write_full = write_count[2];

  wire [4*WRITE_BITS-1:0] write_entries;
  wire [WRITE_BITS-1:0]   write_first = write_entries[WRITE_BITS*write_head +: WRITE_BITS];

  // CHOICE
  // A pending read always goes first
  wire serve_write = read_empty;

  assign issue_valid = ~read_empty | ~write_empty;
  assign issue_write = serve_write;
  assign issue_addr = serve_write ? write_first[35:9] : {read_first[34:9], 1'b0};
  assign issue_word = serve_write ? write_first[8:1] : read_first[8:1];
  assign issue_last = serve_write ? write_first[0] : read_first[0];

  assign rd_req_ready = ~read_full;
  assign wr_req_ready = ~write_full;
  assign arb_empty = read_empty & write_empty;

  // A request pushed in the flush cycle belongs to the abandoned fetch, so it is dropped too
  wire read_push = rd_req_valid & ~read_full & ~flush_reads;
  wire read_pop = issue_valid & ~serve_write & issue_ready;
  wire write_push = wr_req_valid & ~write_full;
  wire write_pop = issue_valid & serve_write & issue_ready;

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
      write_tail <= 2'd0;
      write_count <= 3'd0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 2'd1;
      end
      if (write_pop) begin
        write_head <= write_head + 2'd1;
      end
      if (write_push & ~write_pop) begin
        write_count <= write_count + 3'd1;
      end else if (write_pop & ~write_push) begin
        write_count <= write_count - 3'd1;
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

    for (i = 0; i < 4; i = i + 1) begin : g_write
      localparam [1:0] INDEX = i;
      reg [WRITE_BITS-1:0] entry;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= {WRITE_BITS{1'b0}};
        end else if (write_push & (write_tail == INDEX)) begin
          entry <= {wr_req_addr, wr_req_word, wr_req_last};
        end
      end
      assign write_entries[WRITE_BITS*i +: WRITE_BITS] = entry;
    end
  endgenerate

endmodule
