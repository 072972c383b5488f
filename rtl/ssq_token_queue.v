// Token FIFO between the access and execute sequencers.
module ssq_token_queue #(
  parameter WIDTH = 2,
  parameter DEPTH = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             flush,       // empties the queue; a push in the same cycle is dropped
  input  wire             push,        // ignored when full
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,         // ignored when empty
  output wire [WIDTH-1:0] head,
  output wire             empty,       // registered
  output wire             full         // registered
);

  // Entry 0 is the head, and filled is a thermometer code of the occupied entries
  reg [WIDTH*DEPTH-1:0] entries;
  reg [DEPTH-1:0]       filled;

  wire take = push & ~filled[DEPTH-1] & ~flush;
  wire drop = pop & filled[0];

  // OCCUPANCY AFTER THE POP
  wire [DEPTH-1:0] kept;
  wire [DEPTH-1:0] filled_next;

  generate
    if (DEPTH == 1) begin : g_single
      assign kept = filled & ~drop;
      assign filled_next = kept | take;
    end else begin : g_multiple
      assign kept = drop ? {1'b0, filled[DEPTH-1:1]} : filled;
      assign filled_next = take ? {kept[DEPTH-2:0], 1'b1} : kept;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= {DEPTH{1'b0}};
    end else if (flush) begin
      filled <= {DEPTH{1'b0}};
    end else begin
      filled <= filled_next;
    end
  end

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire below_full;
      wire shift_in;
      wire [WIDTH-1:0] above;

      if (k == 0) begin : g_bottom
        assign below_full = 1'b1;
      end else begin : g_upper
        assign below_full = kept[k-1];
      end

      if (k == DEPTH - 1) begin : g_top
        assign shift_in = 1'b0;
        assign above = entries[WIDTH*k +: WIDTH];
      end else begin : g_inner
        assign shift_in = drop & filled[k+1];
        assign above = entries[WIDTH*(k+1) +: WIDTH];
      end

      wire load_push = take & below_full & ~kept[k];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entries[WIDTH*k +: WIDTH] <= {WIDTH{1'b0}};
        end else if (load_push) begin
          entries[WIDTH*k +: WIDTH] <= push_data;
        end else if (shift_in) begin
          entries[WIDTH*k +: WIDTH] <= above;
        end
      end
    end
  endgenerate

  assign head = entries[WIDTH-1:0];
  assign empty = ~filled[0];
  assign full = filled[DEPTH-1];

endmodule
