// Request-link driver of the DMT bench: holds the run's beats and sends them, a ray as its
// ray beat and triangle beat, with random idle cycles before and between the beats. A
// beat stays offered until req_ready takes it or the run withdraws it (halt). Inputs of
// the block change on the falling edge of clk, so that no rising edge races them.
module dmt_tb_requests
  import dmt_tb_pkg::*;
(
  // core clock
  input  logic         clk,

  // request link
  output logic         req_valid,
  input  logic         req_ready,
  output logic [511:0] req_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // beats of the run in send order
  logic [511:0] beats [MAX_BEATS];
  int           beat_count = 0;

  // beats of ray id k, found by the link's own pairing rule
  int           ray_beat [MAX_RAYS];
  int           triangle_beat [MAX_RAYS];
  int           ray_count = 0;

  // set by the run to withdraw the offered beat and stop sending
  bit           halt = 1'b0;

  // Loads the beats and pairs them as the block does: a ray beat, then a triangle beat; any other beat is dropped.
  task automatic load(input string file, input int beats_in_file, input int rays_expected);
    logic [3:0] expected_type;
    int         waiting_ray_beat;
    if (beats_in_file > MAX_BEATS || rays_expected > MAX_RAYS) begin
      $display("BENCH FAIL %s holds %0d beats and %0d rays, the bench takes %0d and %0d",
               file, beats_in_file, rays_expected, MAX_BEATS, MAX_RAYS);
      bench_stop();
    end
    $readmemh(file, beats);
    beat_count = beats_in_file;
    ray_count = 0;
    expected_type = dmt_pkg::BEAT_RAY;
    waiting_ray_beat = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_type(beats[i]) == expected_type && expected_type == dmt_pkg::BEAT_RAY) begin
        waiting_ray_beat = i;
        expected_type = dmt_pkg::BEAT_TRIANGLE;
      end else if (beat_type(beats[i]) == expected_type) begin
        if (beat_ray_id(beats[waiting_ray_beat]) != 16'(ray_count)) begin
          $display("BENCH FAIL %s: ray %0d in send order carries id %0d", file, ray_count,
                   beat_ray_id(beats[waiting_ray_beat]));
          bench_stop();
        end
        ray_beat[ray_count] = waiting_ray_beat;
        triangle_beat[ray_count] = i;
        ray_count++;
        expected_type = dmt_pkg::BEAT_RAY;
      end
    end
    if (ray_count != rays_expected) begin
      $display("BENCH FAIL %s pairs into %0d rays, its meta file says %0d", file, ray_count, rays_expected);
      bench_stop();
    end
  endtask

  // The tasks run in the caller's process and draw from its generator, which the bench's top seeds.
  initial begin
    req_valid = 1'b0;
    req_data  = '0;
  end

  // random filler for req_data while req_valid is low, which the block must ignore
  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[32*i +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Moves to the next falling edge; every send starts there.
  task automatic align();
    @(negedge clk);
  endtask

  // Idles for 0 to gap_max cycles, zero in half the cases.
  task automatic idle_gap(input int gap_max);
    int gap;
    gap = 0;
    if (gap_max > 0 && $urandom % 2 == 1) begin
      gap = 1 + $urandom % gap_max;
    end
    repeat (gap) begin
      req_valid = 1'b0;
      req_data  = random_beat();
      @(negedge clk);
    end
  endtask

  // Offers one beat from a falling edge until a rising edge with req_ready takes it, or until
  // halt; withdraws it at the next falling edge, where the next beat may take its place.
  task automatic send_beat(input logic [511:0] beat, input int gap_max);
    if (halt) begin
      return;
    end
    idle_gap(gap_max);
    req_valid = 1'b1;
    req_data  = beat;
    do begin
      @(posedge clk);
    end while (req_ready !== 1'b1 && !halt);
    @(negedge clk);
    req_valid = 1'b0;
    req_data  = random_beat();
  endtask

  task automatic send_ray(input int id, input int gap_max);
    send_beat(beats[ray_beat[id]], gap_max);
    send_beat(beats[triangle_beat[id]], gap_max);
  endtask

  // Sends beats [first, last] in file order, whatever their types.
  task automatic send_beats(input int first, input int last, input int gap_max);
    for (int i = first; i <= last; i++) begin
      send_beat(beats[i], gap_max);
    end
  endtask

endmodule
