// Frame units bench (dmt_setup_frames). Cases: the model's frames of
// build/frames/frames.hex (tests/setup/frames_vectors.py): random triangles,
// the reference workload's, and degenerate and edge ones. The first part of the
// cases starts back to back into the registers in rotation 0, 1, 2, 0, ...,
// with start_valid held high while both engines are busy; the rest start
// after random gaps into random free registers. While start_ready is low the
// offered triangle and tag are replaced by random bits, and so are they while
// no start is offered. Checks: every finished register's rows, p0 and
// degenerate flag equal the model's, bit for bit, when frame_done rises and in
// every cycle after it until the next start into that register; frame_done
// clears in the cycle after a start and rises only for a started frame;
// start_ready does not change when the start inputs do. Figures: the cycles
// between starts back to back (the two engines together and each engine
// alone), and the latency from a start to its frame_done. +bad flips one
// expected bit, and the bench must then fail.
module tb_frames;

  localparam int MAX_CASES = 8192;
  localparam int WARM      = 10;    // starts back to back left out of the rate

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // header {cases, rotation}, then {3'b0, degenerate, p0, rows, triangle} a case
  logic [771:0] vectors [MAX_CASES+1];
  int cases;
  int rotation;

  function automatic logic [383:0] triangle_of(input int index);
    return vectors[index + 1][383:0];
  endfunction

  function automatic logic [287:0] rows_of(input int index);
    return vectors[index + 1][671:384];
  endfunction

  function automatic logic [95:0] origin_of(input int index);
    return vectors[index + 1][767:672];
  endfunction

  function automatic logic degenerate_of(input int index);
    return vectors[index + 1][768];
  endfunction

  initial begin
    $readmemh("build/frames/frames.hex", vectors);
    cases    = int'(vectors[0][63:32]);
    rotation = int'(vectors[0][31:0]);
    if (cases < 1 || cases > MAX_CASES || rotation > cases) begin
      $display("BENCH FAIL: bad header, %0d cases, %0d in rotation", cases, rotation);
      $fatal(1);
    end
    if ($test$plusargs("bad")) begin
      // rh.z's lowest bit of case 7
      vectors[8][384 + 32*8] = !vectors[8][384 + 32*8];
      $display("frames: +bad, one expected bit of case 7 flipped");
    end
  end

  // device
  logic         start_valid;
  logic         start_ready;
  logic [1:0]   start_tag;
  logic [383:0] start_triangle;
  logic [2:0]   frame_done;
  logic [2:0]   frame_degenerate;
  logic [287:0] frame_rows [3];
  logic [95:0]  frame_origin [3];

  dmt_setup_frames dut (
    .clk              (clk),
    .rst              (rst),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_tag        (start_tag),
    .start_triangle   (start_triangle),
    .frame_done       (frame_done),
    .frame_degenerate (frame_degenerate),
    .frame_rows       (frame_rows),
    .frame_origin     (frame_origin)
  );

  // ---------------------------------------------------------------------
  // state shared by the driver and the monitor
  // ---------------------------------------------------------------------

  int cycle = 0;
  int next_case = 0;       // the case offered or to be offered next
  int pending [3];         // case started into a register and not yet seen done, or -1
  int shown [3];           // case a register shows, or -1
  int started_at [3];
  logic clear_check [3];

  int compared      = 0;
  int stable_checks = 0;
  int mismatches    = 0;
  int faults        = 0;
  int held_off      = 0;   // cycles with start_valid high and start_ready low
  int degenerate    = 0;

  int take_times [$];
  int shortest_latency = 1 << 30;
  int longest_latency  = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10) begin
      $display("FAULT cycle %0d: %s", cycle, text);
    end
  endtask

  // ---------------------------------------------------------------------
  // driver: inputs change at the falling edge
  // ---------------------------------------------------------------------

  logic         offering = 1'b0;
  logic [1:0]   offer_tag;
  int           rotation_tag = 0;
  int           gap_percent = 50;

  function automatic logic [383:0] random_bits();
    logic [383:0] value;
    for (int k = 0; k < 12; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // a register is free when no frame is being formed into it
  function automatic logic tag_free(input int k);
    return (pending[k] < 0) || frame_done[k];
  endfunction

  always @(negedge clk) begin
    logic ready_before;
    if (!rst) begin
      // a new offer once the last one was taken
      if (!offering && next_case < cases) begin
        if (next_case < rotation) begin
          if (tag_free(rotation_tag)) begin
            offering  = 1'b1;
            offer_tag = 2'(rotation_tag);
          end
        end else if ($urandom_range(0, 99) >= gap_percent) begin
          int free [$];
          free.delete();
          for (int k = 0; k < 3; k++) begin
            if (tag_free(k)) begin
              free.push_back(k);
            end
          end
          if (free.size() > 0) begin
            offering  = 1'b1;
            offer_tag = 2'(free[$urandom_range(0, free.size() - 1)]);
          end
          if ($urandom_range(0, 99) < 5) begin
            gap_percent = $urandom_range(0, 95);
          end
        end
      end
      ready_before = start_ready;
      start_valid  = offering;
      if (offering && start_ready) begin
        start_tag      = offer_tag;
        start_triangle = triangle_of(next_case);
      end else begin
        start_tag      = 2'($urandom);
        start_triangle = random_bits();
      end
      #0.25;
      if (start_ready !== ready_before) begin
        fault("start_ready changed with the start inputs");
      end
    end
  end

  // ---------------------------------------------------------------------
  // monitor: values of the cycle that ends at the rising edge
  // ---------------------------------------------------------------------

  task automatic compare(input int k, input logic first);
    int index;
    index = shown[k];
    if (frame_rows[k] !== rows_of(index) || frame_origin[k] !== origin_of(index)
        || frame_degenerate[k] !== degenerate_of(index)) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH cycle %0d, register %0d, case %0d, %s: degenerate %0d, model %0d", cycle, k,
                 index, first ? "as done rises" : "while done", frame_degenerate[k], degenerate_of(index));
        $display("  rows   %072h\n  model  %072h", frame_rows[k], rows_of(index));
        $display("  p0     %024h\n  model  %024h", frame_origin[k], origin_of(index));
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        pending[k]     = -1;
        shown[k]       = -1;
        clear_check[k] = 1'b0;
      end
    end else begin
      // finished registers
      for (int k = 0; k < 3; k++) begin
        if (clear_check[k] && frame_done[k] !== 1'b0) begin
          fault($sformatf("frame_done[%0d] not cleared in the cycle after a start", k));
        end
        clear_check[k] = 1'b0;
        if (frame_done[k] === 1'b1) begin
          if (pending[k] >= 0) begin
            shown[k]   = pending[k];
            pending[k] = -1;
            compared++;
            degenerate += degenerate_of(shown[k]);
            if (cycle - started_at[k] < shortest_latency) begin
              shortest_latency = cycle - started_at[k];
            end
            if (cycle - started_at[k] > longest_latency) begin
              longest_latency = cycle - started_at[k];
            end
            compare(k, 1'b1);
          end else if (shown[k] >= 0) begin
            stable_checks++;
            compare(k, 1'b0);
          end else begin
            fault($sformatf("frame_done[%0d] without a started frame", k));
          end
        end else if (frame_done[k] !== 1'b0) begin
          fault($sformatf("frame_done[%0d] unknown", k));
        end else if (shown[k] >= 0) begin
          fault($sformatf("frame_done[%0d] fell without a start", k));
          shown[k] = -1;
        end
      end

      // starts
      if (start_valid && !start_ready) begin
        held_off++;
      end
      if (start_valid && start_ready) begin
        int k;
        k = int'(start_tag);
        if (k > 2 || start_tag !== offer_tag || !offering) begin
          fault($sformatf("start taken with tag %0d, offered %0d", k, offer_tag));
        end else begin
          if (pending[k] >= 0) begin
            fault($sformatf("bench started into register %0d while its frame is formed", k));
          end
          pending[k]     = next_case;
          shown[k]       = -1;
          started_at[k]  = cycle;
          clear_check[k] = 1'b1;
          take_times.push_back(cycle);
          next_case++;
          offering = 1'b0;
          if (next_case <= rotation) begin
            rotation_tag = (rotation_tag + 1) % 3;
          end
        end
      end
    end
  end

  initial begin
    start_valid    = 1'b0;
    start_tag      = 2'd0;
    start_triangle = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // ---------------------------------------------------------------------
  // watchdog and summary
  // ---------------------------------------------------------------------

  initial begin
    int pair_shortest;
    int pair_longest;
    int first;
    int last;
    real rate;
    logic rate_known;
    wait ((next_case == cases && pending[0] < 0 && pending[1] < 0 && pending[2] < 0 && !rst)
          || cycle == 200 * MAX_CASES);
    repeat (100) @(posedge clk);

    // rate over the starts back to back after the first WARM (whole pairs),
    // each engine alone as the cycles between starts two apart
    pair_shortest = 1 << 30;
    pair_longest  = 0;
    rate_known    = (rotation > WARM + 2);
    first         = WARM;
    last          = rotation - 1 - ((rotation - 1 - WARM) % 2);
    rate          = 0.0;
    if (rate_known) begin
      rate = real'(take_times[last] - take_times[first]) / real'(last - first);
      for (int i = first + 2; i <= last; i++) begin
        if (take_times[i] - take_times[i-2] < pair_shortest) pair_shortest = take_times[i] - take_times[i-2];
        if (take_times[i] - take_times[i-2] > pair_longest)  pair_longest  = take_times[i] - take_times[i-2];
      end
    end

    $display("frames: %0d of %0d cases compared (%0d degenerate), %0d checks while done, %0d checks mismatched, %0d faults, %0d cycles",
             compared, cases, degenerate, stable_checks, mismatches, faults, cycle);
    $display("frames: %0d cycles with a start held off by start_ready", held_off);
    $display("frames: back to back, a frame every %0.2f cycles; each engine %0d to %0d cycles between its starts",
             rate, pair_shortest, pair_longest);
    $display("frames: latency from start to frame_done %0d to %0d cycles", shortest_latency, longest_latency);
    if (compared == cases && next_case == cases && mismatches == 0 && faults == 0 && rate_known
        && rate <= 22.0 && longest_latency <= 45 && held_off > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "frames bench failed");
    end
  end

endmodule
