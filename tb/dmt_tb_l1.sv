// L1 model of the DMT bench: checks every request on the L1 link and answers it from the
// memory image of the run. Requests must carry correct parity and the sequence number,
// never exceed 16 outstanding, and name a line of the image. A request must not name a
// line that is outstanding (requests for one line are merged) or a line that the cache
// certainly holds: one filled into its set while that set still had a free way, or the
// last line filled into it, counted from the last clear. Two outstanding requests of one
// set must name different ways: each reserves the way that its fill writes. Responses leave in request
// order, each after a latency drawn per request, and stop at once when rst_n falls. The
// model samples on the rising edge of clk and drives on the falling edge, so that no
// rising edge races its outputs.
module dmt_tb_l1
  import dmt_tb_pkg::*;
(
  // core clock and the bench's view of reset
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         outputs_defined,

  // L1 link
  input  logic         l1_req_valid,
  input  logic [47:0]  l1_req_data,
  output logic         l1_rsp_valid,
  output logic [511:0] l1_rsp_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // memory image: line address to data
  logic [511:0] image [logic [33:0]];
  logic [547:0] image_words [MAX_LINES];

  // outstanding requests, oldest first
  logic [33:0]  pending_line [$];
  logic         pending_way [$];
  longint       pending_due [$];

  // latency of the run, in clk cycles from request to response
  int           latency_min = 20;
  int           latency_max = 20;

  // counts since the last reset
  int           outstanding = 0;
  int           requests_seen = 0;
  int           max_outstanding = 0;
  logic [3:0]   sequence_expected = 4'd0;

  // responses held back while set, so that requests pile up to the credit limit
  bit           hold = 1'b0;

  // Lines that the cache certainly holds, by set (VA[13:6], bank and set): up to two lines
  // with the cycle of their fill, and the fills counted since the last clear (2 = full, or
  // unknown). Tracking stops from a flush write until flush_busy has fallen; a fill in that
  // time leaves its set unknown.
  bit           tracking = 1'b1;
  bit           held_valid [256][2];
  logic [33:0]  held_line [256][2];
  longint       held_cycle [256][2];
  int           set_fills [256];

  // every request since the last reset: line and victim way hint, oldest first
  logic [33:0]  request_line [$];
  logic         request_way [$];

  // one response with nothing outstanding, asked for by the protocol run
  bit           unexpected_asked = 1'b0;
  bit           unexpected_sent = 1'b0;

  // Replaces the image with the lines of one image file; returns the number of lines.
  task automatic load_image(input string file, output int lines);
    // a word that the file cannot hold marks the end of its lines
    for (int i = 0; i < MAX_LINES; i++) begin
      image_words[i] = {2'b11, 546'b0};
    end
    $readmemh(file, image_words);
    image.delete();
    lines = 0;
    while (lines < MAX_LINES && image_words[lines][547:546] == 2'b00) begin
      image[image_words[lines][545:512]] = image_words[lines][511:0];
      lines++;
    end
  endtask

  task automatic set_latency(input int minimum, input int maximum);
    latency_min = minimum;
    latency_max = maximum;
  endtask

  // Forgets every line held: the cache is about to be cleared (reset or flush).
  task automatic forget_lines();
    for (int set = 0; set < 256; set++) begin
      held_valid[set][0] = 1'b0;
      held_valid[set][1] = 1'b0;
      set_fills[set] = 0;
    end
  endtask

  // A fill: the line is held; with no free way left the fill may have evicted either other line.
  task automatic note_fill(input logic [33:0] line);
    int set;
    set = int'(line[7:0]);
    if (!tracking) begin
      set_fills[set] = 2;
      held_valid[set][0] = 1'b0;
      held_valid[set][1] = 1'b0;
    end else if (set_fills[set] < 2) begin
      held_valid[set][set_fills[set]] = 1'b1;
      held_line[set][set_fills[set]] = line;
      held_cycle[set][set_fills[set]] = cycle;
      set_fills[set]++;
    end else begin
      held_valid[set][0] = 1'b1;
      held_line[set][0] = line;
      held_cycle[set][0] = cycle;
      held_valid[set][1] = 1'b0;
    end
  endtask

  task automatic send_unexpected();
    unexpected_asked = 1'b1;
  endtask

  // even parity over [14:0], [29:15] and [44:30]
  function automatic logic [2:0] parity_of(input logic [47:0] request);
    return {^request[44:30], ^request[29:15], ^request[14:0]};
  endfunction

  // random filler for the response data while no response is valid
  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom;
    end
    return line;
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7 + 3));
    l1_rsp_valid = 1'b0;
    l1_rsp_data  = '0;

    forever begin
      logic         next_valid;
      logic [511:0] next_data;
      @(posedge clk);
      next_valid = 1'b0;
      next_data  = random_line();

      // the outputs of the block are 0 or 1 once reset has acted
      if (outputs_defined && l1_req_valid !== 1'b0 && l1_req_valid !== 1'b1) begin
        $display("BENCH FAIL l1_req_valid is %b at cycle %0d", l1_req_valid, cycle);
        bench_stop();
      end

      if (!rst_n) begin
        // reset: outstanding requests are forgotten and never answered
        pending_line.delete();
        pending_way.delete();
        pending_due.delete();
        outstanding = 0;
        sequence_expected = 4'd0;
        request_line.delete();
        request_way.delete();
        forget_lines();
      end else begin
        // a response that the block takes at this edge returns its credit
        if (l1_rsp_valid === 1'b1 && !unexpected_sent) begin
          outstanding--;
        end
        unexpected_sent = 1'b0;

        // request: parity, sequence, credit and a line of the image
        if (l1_req_valid === 1'b1) begin
          if (l1_req_data[47:45] !== parity_of(l1_req_data)) begin
            $display("BENCH FAIL L1 request %h at cycle %0d: parity %b, expected %b",
                     l1_req_data, cycle, l1_req_data[47:45], parity_of(l1_req_data));
            bench_stop();
          end
          if (l1_req_data[37:34] !== sequence_expected) begin
            $display("BENCH FAIL L1 request %h at cycle %0d: sequence %0d, expected %0d",
                     l1_req_data, cycle, l1_req_data[37:34], sequence_expected);
            bench_stop();
          end
          if (outstanding >= L1_CREDITS) begin
            $display("BENCH FAIL L1 request %h at cycle %0d with %0d already outstanding",
                     l1_req_data, cycle, outstanding);
            bench_stop();
          end
          if (!image.exists(l1_req_data[33:0])) begin
            $display("BENCH FAIL L1 request at cycle %0d for line %h, which the memory image lacks",
                     cycle, l1_req_data[33:0]);
            bench_stop();
          end
          for (int k = 0; k < pending_line.size(); k++) begin
            if (pending_line[k] == l1_req_data[33:0]) begin
              $display("BENCH FAIL L1 request at cycle %0d for line %h, which is already outstanding",
                       cycle, l1_req_data[33:0]);
              bench_stop();
            end
            if (pending_line[k][7:0] == l1_req_data[7:0] && pending_way[k] == l1_req_data[38]) begin
              $display("BENCH FAIL L1 request at cycle %0d for line %h names way %0d, which outstanding line %h of its set holds",
                       cycle, l1_req_data[33:0], l1_req_data[38], pending_line[k]);
              bench_stop();
            end
          end
          for (int way = 0; way < 2; way++) begin
            if (held_valid[l1_req_data[7:0]][way] && held_line[l1_req_data[7:0]][way] == l1_req_data[33:0]) begin
              $display("BENCH FAIL L1 request at cycle %0d for line %h, which the cache holds since its fill at cycle %0d",
                       cycle, l1_req_data[33:0], held_cycle[l1_req_data[7:0]][way]);
              bench_stop();
            end
          end
          request_line.push_back(l1_req_data[33:0]);
          request_way.push_back(l1_req_data[38]);
          pending_line.push_back(l1_req_data[33:0]);
          pending_way.push_back(l1_req_data[38]);
          pending_due.push_back(cycle + latency_min + ($urandom % (latency_max - latency_min + 1)));
          sequence_expected++;
          outstanding++;
          requests_seen++;
          if (outstanding > max_outstanding) begin
            max_outstanding = outstanding;
          end
        end

        // response: the oldest request once its latency has passed
        if (unexpected_asked && outstanding == 0) begin
          unexpected_asked = 1'b0;
          unexpected_sent  = 1'b1;
          next_valid = 1'b1;
        end else if (!hold && pending_due.size() > 0 && pending_due[0] <= cycle) begin
          if (!image.exists(pending_line[0])) begin
            $display("BENCH FAIL L1 response at cycle %0d for line %h, which the memory image lacks",
                     cycle, pending_line[0]);
            bench_stop();
          end
          next_valid = 1'b1;
          next_data  = image[pending_line[0]];
          note_fill(pending_line[0]);
          void'(pending_line.pop_front());
          void'(pending_way.pop_front());
          void'(pending_due.pop_front());
        end
      end

      // nothing is answered once rst_n has fallen
      @(negedge clk);
      l1_rsp_valid = next_valid && rst_n;
      l1_rsp_data  = next_data;
    end
  end

endmodule
