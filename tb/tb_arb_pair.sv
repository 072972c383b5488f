`timescale 1ns/1ps

// Random lockstep run of the arbiter with ECO one and with ECO one's offer registered.
module tb_arb_pair;
  // STIMULUS
  // Both arbiters take the same requests, flushes and responses. Each gets the manager's ready
  // from its own choice, with read and write room drawn at random, except that no read is taken
  // in the cycle after a read is taken, as the manager's ar_valid rule has it. Tiles come from
  // three values, so that reads and writes meet often. Room stays low for runs of cycles, so that
  // four writes can wait for more than one cycle, which the block's own manager never lets happen.
  logic        clk = 0;
  logic        rst_n = 0;
  logic        rd_req_valid = 0;
  logic [25:0] rd_req_addr = 0;
  logic [7:0]  rd_req_word = 0;
  logic        rd_req_last = 0;
  logic        wr_req_valid = 0;
  logic [26:0] wr_req_addr = 0;
  logic [7:0]  wr_req_word = 0;
  logic        wr_req_last = 0;
  logic        flush_reads = 0;
  logic        read_room = 0;
  logic        write_room = 0;
  logic        write_response = 0;

  wire        first_rd_ready, first_wr_ready, first_valid, first_write, first_last, first_empty;
  wire [26:0] first_addr;
  wire [7:0]  first_word;
  wire        second_rd_ready, second_wr_ready, second_valid, second_write, second_last, second_empty;
  wire [26:0] second_addr;
  wire [7:0]  second_word;
  wire [2:0]  first_bursts = 3'($countones(first.write_issued));
  wire [2:0]  second_bursts = 3'($countones(second.write_issued));

  always #1 clk = ~clk;

  // ECO one
  ssq_mem_arb_eco1 first (
    .clk (clk), .rst_n (rst_n),
    .rd_req_valid (rd_req_valid), .rd_req_addr (rd_req_addr), .rd_req_word (rd_req_word),
    .rd_req_last (rd_req_last), .rd_req_ready (first_rd_ready),
    .wr_req_valid (wr_req_valid), .wr_req_addr (wr_req_addr), .wr_req_word (wr_req_word),
    .wr_req_last (wr_req_last), .wr_req_ready (first_wr_ready),
    .flush_reads (flush_reads),
    .issue_valid (first_valid), .issue_write (first_write), .issue_addr (first_addr),
    .issue_word (first_word), .issue_last (first_last),
    .issue_ready (first_write ? write_room : read_room),
    .write_response (write_response), .write_bursts (first_bursts), .arb_empty (first_empty)
  );

  // ECO one with its offer registered
  ssq_mem_arb second (
    .clk (clk), .rst_n (rst_n),
    .rd_req_valid (rd_req_valid), .rd_req_addr (rd_req_addr), .rd_req_word (rd_req_word),
    .rd_req_last (rd_req_last), .rd_req_ready (second_rd_ready),
    .wr_req_valid (wr_req_valid), .wr_req_addr (wr_req_addr), .wr_req_word (wr_req_word),
    .wr_req_last (wr_req_last), .wr_req_ready (second_wr_ready),
    .flush_reads (flush_reads),
    .issue_valid (second_valid), .issue_write (second_write), .issue_addr (second_addr),
    .issue_word (second_word), .issue_last (second_last),
    .issue_ready (second_write ? write_room : read_room),
    .write_response (write_response), .write_bursts (second_bursts), .arb_empty (second_empty)
  );

  // COUNTS
  longint cycles = 0;
  int     failures = 0;
  int     four_held = 0;                // four waiting in two cycles running
  int     four_by_push = 0;
  int     pop_last_release = 0;
  int     read_into_empty = 0;
  int     flush_in_use = 0;
  int     offers_differ = 0;
  bit     four_before = 0;
  bit     read_before = 0;

  function automatic bit four_waiting();
    return &(first.write_used & ~first.write_issued);
  endfunction

  // CHECK
  // Sampled at the falling edge, between updates: the two take the same request, with the same
  // address, word and last flag, and answer the same readiness to both queues.
  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;
      if (first.read_pop !== second.read_pop || first.write_take !== second.write_take ||
          first_rd_ready !== second_rd_ready || first_wr_ready !== second_wr_ready ||
          ((first.read_pop || first.write_take) &&
           {first_addr, first_word, first_last} !== {second_addr, second_word, second_last})) begin
        failures++;
        $display("ARB PAIR MISMATCH at cycle %0d: read taken %b/%b, write taken %b/%b, addr %h/%h",
                 cycles, first.read_pop, second.read_pop, first.write_take, second.write_take,
                 first_addr, second_addr);
        // Once apart, the two follow different states, and the responses follow the first
        if (failures == 1) begin
          $display("ARB PAIR CHECK FAILED");
          $finish;
        end
      end
      if (first.read_offer !== second.read_offer) offers_differ++;
      if (four_waiting() && four_before) four_held++;
      if ($countones(first.write_used & ~first.write_issued) == 3 && first.write_push && !first.write_take)
        four_by_push++;
      if (first.read_pop && write_response && $countones(first.write_used) == 1 && !first.write_push)
        pop_last_release++;
      if (first.read_push && first.read_count == 0 && |first.write_used) read_into_empty++;
      if (flush_reads && |first.write_used) flush_in_use++;
      four_before = four_waiting();
      read_before = first.read_pop;
    end else begin
      four_before = 0;
      read_before = 0;
    end
  end

  // Inputs change after the falling edge, from the state that the rising edge left
  int seed;
  int length;
  int room_hold;

  task automatic step();
    @(posedge clk);
    #0.5;
    rd_req_valid = $urandom_range(0, 99) < 40;
    rd_req_addr = {20'($urandom_range(0, 2)), 6'($urandom)};
    rd_req_word = 8'($urandom);
    rd_req_last = $urandom_range(0, 1);
    wr_req_valid = $urandom_range(0, 99) < 45;
    wr_req_addr = {20'($urandom_range(0, 2)), 7'($urandom)};
    wr_req_word = 8'($urandom);
    wr_req_last = $urandom_range(0, 1);
    flush_reads = $urandom_range(0, 99) < 2;
    if (room_hold > 0) begin
      room_hold--;
    end else begin
      read_room = $urandom_range(0, 99) < 60;
      write_room = $urandom_range(0, 99) < 60;
      if ($urandom_range(0, 99) < 10) room_hold = $urandom_range(2, 12);
    end
    if (read_before) read_room = 0;
    write_response = (|first.write_issued) && $urandom_range(0, 99) < 35;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", length)) length = 200000;
    void'($urandom(seed));
    room_hold = 0;
    repeat (3) @(posedge clk);
    #0.5 rst_n = 1;
    for (int i = 0; i < length; i++) begin
      step();
      // A reset now and then, in mid-traffic
      if ($urandom_range(0, 9999) < 2) begin
        #0.2 rst_n = 0;
        write_response = 0;
        @(posedge clk);
        #0.5 rst_n = 1;
      end
    end
    $display("arb pair: %0d cycles, %0d mismatches, offers differing where nothing can be taken %0d",
             cycles, failures, offers_differ);
    $display("arb pair: cases: four waiting two cycles running %0d, four waiting by a push %0d, pop with the last entry released %0d, read into an empty queue with entries in use %0d, flush with entries in use %0d",
             four_held, four_by_push, pop_last_release, read_into_empty, flush_in_use);
    if (failures == 0 && four_held > 0 && four_by_push > 0 && pop_last_release > 0 && read_into_empty > 0 &&
        flush_in_use > 0)
      $display("ARB PAIR CHECK PASSED");
    else
      $display("ARB PAIR CHECK FAILED");
    $finish;
  end
endmodule
