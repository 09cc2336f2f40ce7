// Scoreboard of the DMT bench. It watches the request link to learn which ray ids the
// block has accepted and when, drives hit_ready, and checks every record on the hit link
// by its id: a known id, accepted and not yet answered, exactly equal to the model's
// record. It also checks that hit_valid and hit_data hold while the record waits, and that
// every ray's record comes within the forward-progress bound of its acceptance, leaving out
// its wait for a context.
module dmt_tb_scoreboard
  import dmt_tb_pkg::*;
(
  // core clock, the bench's view of reset and the cycle count
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         outputs_defined,

  // request link, watched
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [511:0] req_data,

  // hit link
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [127:0] hit_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // model records: first image, and the rewritten image of the flush run
  logic [127:0] expected_first [MAX_RAYS];
  logic [127:0] expected_second [MAX_RAYS];
  int           ray_count = 0;

  // state of each ray id
  bit           accepted [MAX_RAYS];
  bit           answered [MAX_RAYS];
  longint       accept_cycle [MAX_RAYS];
  longint       answer_cycle [MAX_RAYS];

  // totals since the start of the run, and rays in the block now
  int           rays_accepted = 0;
  int           records = 0;
  int           in_flight = 0;
  int           limit_records = 0;
  int           protocol_drops = 0;

  // records taken at the first clk edge in reset, and the last of their cycles
  int           reset_records = 0;
  longint       reset_record_cycle = -1;

  // flush run: rays accepted from this cycle on, and records sent from this one on,
  // must equal the second image; earlier ones may equal either
  bit           second_image = 1'b0;
  longint       second_rays_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint       second_records_from = 64'h7FFF_FFFF_FFFF_FFFF;

  // step-limit run: a record with status step_limit is checked on id and status only
  bit           limit_allowed = 1'b0;

  // Forward-progress bound (DMT specification, Forward progress): a ray's age counts the
  // cycles from its acceptance in which hit_ready is high and the L1 model answers
  // (age_paused low), since the bench's own holds stop the block, and in which fewer than
  // contexts_all rays accepted before it are still in the block: while that many are, the
  // pool may be full and the ray waits for a context, a wait that the older rays' own
  // bounds set. A ray past bound_cycles fails the run with its id. The bench sets the bound
  // from the run's step limit and L1 latency; a flush restarts the age of every ray in the
  // block. order holds the rays in the block in acceptance order.
  longint       age [MAX_RAYS];
  longint       context_wait [MAX_RAYS];
  bit           live [int];
  int           order [$];
  int           contexts_all = 64;
  longint       bound_cycles = 64'h7FFF_FFFF_FFFF_FFFF;
  bit           age_paused = 1'b0;
  longint       max_age = 0;
  int           max_age_id = -1;
  longint       max_context_wait = 0;

  // percent of cycles with hit_ready low; hold keeps it low
  int           ready_low_percent = 20;
  bit           hold = 1'b0;

  task automatic load(input string file, input int rays);
    $readmemh(file, expected_first);
    ray_count = rays;
    records = 0;
    live.delete();
    order.delete();
    for (int id = 0; id < MAX_RAYS; id++) begin
      accepted[id] = 1'b0;
      answered[id] = 1'b0;
    end
  endtask

  task automatic load_second(input string file);
    $readmemh(file, expected_second);
  endtask

  // Rays of ids [first, last] become unanswered again, to be sent once more.
  task automatic rearm(input int first, input int last);
    for (int id = first; id <= last; id++) begin
      if (answered[id]) begin
        answered[id] = 1'b0;
        accepted[id] = 1'b0;
        records--;
      end
    end
  endtask

  // Every ray in the block starts its walk again (a flush): its age restarts.
  task automatic restart_ages();
    foreach (live[id]) begin
      age[id] = 0;
    end
  endtask

  function automatic bit all_answered();
    return records == ray_count;
  endfunction

  function automatic bit ids_answered(input int first, input int last);
    for (int id = first; id <= last; id++) begin
      if (!answered[id]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Prints the first ray that has no record and ends the run.
  task automatic fail_missing(input string when);
    for (int id = 0; id < ray_count; id++) begin
      if (!answered[id]) begin
        $display("BENCH FAIL %s: ray %0d has no record (accepted %0d, %0d of %0d records)",
                 when, id, accepted[id], records, ray_count);
        bench_stop();
      end
    end
  endtask

  // fields of a record, for mismatch reports
  task automatic show_record(input string label, input logic [127:0] record);
    $display("  %s id %0d hit %b status %0d leaf %h t %h u %h v %h (%h)", label, record[15:0], record[16],
             record[19:17], record[25:20], record[63:32], record[95:64], record[127:96], record);
  endtask

  task automatic check_record(input logic [127:0] record);
    int  id;
    bit  first_ok;
    bit  second_ok;
    bit  limit_ok;
    bit  need_second;
    id = record[15:0];
    if (id >= ray_count) begin
      $display("BENCH FAIL record for unknown ray id %0d at cycle %0d", id, cycle);
      show_record("got", record);
      bench_stop();
    end
    if (answered[id]) begin
      $display("BENCH FAIL second record for ray %0d at cycle %0d", id, cycle);
      show_record("got", record);
      bench_stop();
    end
    if (!accepted[id]) begin
      $display("BENCH FAIL record for ray %0d at cycle %0d, which is not in the block", id, cycle);
      show_record("got", record);
      bench_stop();
    end

    first_ok    = record === expected_first[id];
    second_ok   = second_image && record === expected_second[id];
    limit_ok    = limit_allowed && record[19:17] === dmt_pkg::STATUS_STEP_LIMIT && record[15:0] === 16'(id);
    need_second = second_image && (accept_cycle[id] >= second_rays_from || cycle >= second_records_from);

    if (limit_ok) begin
      limit_records++;
    end else if (need_second ? !second_ok : !(first_ok || second_ok)) begin
      $display("BENCH FAIL record mismatch for ray %0d at cycle %0d (accepted at cycle %0d)",
               id, cycle, accept_cycle[id]);
      show_record("got     ", record);
      if (!need_second) begin
        show_record("expected", expected_first[id]);
      end
      if (second_image) begin
        show_record(need_second ? "expected" : "or      ", expected_second[id]);
      end
      bench_stop();
    end

    answered[id] = 1'b1;
    answer_cycle[id] = cycle;
    live.delete(id);
    foreach (order[k]) begin
      if (order[k] == id) begin
        order.delete(k);
        break;
      end
    end
    if (age[id] > max_age) begin
      max_age = age[id];
      max_age_id = id;
    end
    records++;
    in_flight--;
  endtask

  // hit link: stability, transfer and back-pressure, on the values before each edge
  initial begin
    bit           waiting;
    logic [127:0] waiting_data;
    waiting = 1'b0;
    waiting_data = '0;
    forever begin
      @(posedge clk);

      // the outputs of the block are 0 or 1 once reset has acted
      if (outputs_defined && hit_valid !== 1'b0 && hit_valid !== 1'b1) begin
        $display("BENCH FAIL hit_valid is %b at cycle %0d", hit_valid, cycle);
        bench_stop();
      end

      if (!rst_n) begin
        waiting = 1'b0;
        live.delete();
        order.delete();
      end else begin
        // the age of every ray in the block, against the bound; the first contexts_all rays
        // in acceptance order age, the later ones wait for a context
        foreach (order[k]) begin
          int id;
          id = order[k];
          if (k >= contexts_all) begin
            context_wait[id]++;
            if (context_wait[id] > max_context_wait) begin
              max_context_wait = context_wait[id];
            end
          end else if (!age_paused && hit_ready === 1'b1) begin
            age[id]++;
          end
          if (age[id] > bound_cycles) begin
            $display("BENCH FAIL forward progress: ray %0d has no record %0d cycles after its acceptance at cycle %0d (%0d cycles of wait for a context left out), bound %0d (cycle %0d)",
                     id, age[id], accept_cycle[id], context_wait[id], bound_cycles, cycle);
            bench_stop();
          end
        end
        // a waiting record stays valid and unchanged
        if (waiting && (hit_valid !== 1'b1 || hit_data !== waiting_data)) begin
          $display("BENCH FAIL hit link: record %h waited at hit_ready low, then valid %b data %h at cycle %0d",
                   waiting_data, hit_valid, hit_data, cycle);
          bench_stop();
        end
        if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
          check_record(hit_data);
        end
        waiting = hit_valid === 1'b1 && hit_ready !== 1'b1;
        waiting_data = hit_data;
      end
    end
  end

  // hit_ready changes on the falling edge, so that no rising edge races it; this process
  // draws from its own generator, seeded by +seed
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7 + 2));
    hit_ready = 1'b0;
    forever begin
      @(negedge clk);
      hit_ready = !hold && ($urandom % 100) >= 32'(ready_low_percent);
    end
  end

  // request link: the block's own pairing, to know which ids it has accepted
  initial begin
    logic [3:0] expected_type;
    int         pending_id;
    bit         in_reset;
    expected_type = dmt_pkg::BEAT_RAY;
    pending_id = 0;
    in_reset = 1'b0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        // hit_valid is a register, so a record offered as rst_n falls still transfers at the
        // first edge in reset; it is checked here, before its ray could count as lost
        if (!in_reset && hit_valid === 1'b1 && hit_ready === 1'b1) begin
          check_record(hit_data);
          reset_records++;
          reset_record_cycle = cycle;
        end

        // rays without a record are lost in reset
        expected_type = dmt_pkg::BEAT_RAY;
        for (int id = 0; id < ray_count; id++) begin
          if (accepted[id] && !answered[id]) begin
            accepted[id] = 1'b0;
            rays_accepted--;
          end
        end
        in_flight = 0;
      end else if (req_valid === 1'b1 && req_ready === 1'b1) begin
        if (beat_type(req_data) == expected_type && expected_type == dmt_pkg::BEAT_RAY) begin
          pending_id = beat_ray_id(req_data);
          expected_type = dmt_pkg::BEAT_TRIANGLE;
        end else if (beat_type(req_data) == expected_type) begin
          if (pending_id < ray_count && accepted[pending_id]) begin
            $display("BENCH FAIL bench sent ray %0d twice, cycle %0d", pending_id, cycle);
            bench_stop();
          end
          if (pending_id < ray_count) begin
            accepted[pending_id] = 1'b1;
            accept_cycle[pending_id] = cycle;
            age[pending_id] = 0;
            context_wait[pending_id] = 0;
            live[pending_id] = 1'b1;
            order.push_back(pending_id);
          end
          rays_accepted++;
          in_flight++;
          expected_type = dmt_pkg::BEAT_RAY;
        end else begin
          protocol_drops++;
        end
      end
      in_reset = !rst_n;
    end
  end

endmodule
