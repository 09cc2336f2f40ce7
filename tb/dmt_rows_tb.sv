// Row check bench: the top-level bench (dmt_tb) as it is, with a probe of lane 0 beside it.
// The sign-off's bench reaches nothing inside the block, so the probe stands in this
// wrapper; it reads the block through hierarchical references and drives nothing.
//
// Case: every run of the top-level bench, with the lane's admissions, step issues and the
// ports of its three ray-state macros (row A, row B, row C) watched in every cycle.
// Check: no step issues for a context, and no macro reads a context's row, while that
// context's admission write of row A, B or C has not yet reached the macro (DMT
// specification, Pipeline of a lane: row B's write is held one write deep behind a late
// read, row C's behind a result). A step issue counts as a read of row A, and a root
// step's issue as a read of row B too, whether or not the step then loses row B's port.
// A failure prints BENCH FAIL rows and stops the run.
//
// +rows_bad holds row B's write enable low, so that every admission's row B write is lost
// and the context's first late read finds its row unwritten: the check must stop the run.
module dmt_rows_tb;
  timeunit 1ns;
  timeprecision 1ps;

  dmt_tb u_tb ();

  logic clk;
  assign clk = u_tb.clk;

  localparam int CONTEXTS = 64;
  localparam int ROWS     = 3;

  string row_name [ROWS] = '{"row A", "row B", "row C"};

  // admission write still to reach the macro, per row and context, and the cycle of the
  // admission that left it
  bit     pending [ROWS][CONTEXTS];
  longint since [ROWS][CONTEXTS];

  // what the check has seen: admissions, step issues and macro reads checked, and the
  // longest wait of an admission write, in cycles
  longint cycle_count = 0;
  longint admissions = 0;
  longint issues_checked = 0;
  longint reads_checked = 0;
  longint longest_wait [ROWS];

  bit bad = 1'b0;

  initial begin
    bad = $test$plusargs("rows_bad");
    foreach (longest_wait[r]) longest_wait[r] = 0;
    if (bad) begin
      force u_tb.dut.g_lane[0].u_lane.u_row_b.u_state_b.write_enable = 1'b0;
    end
  end

  // macro port of each row, as the macro sees it in this cycle
  logic [ROWS-1:0]      row_enable;
  logic [ROWS-1:0]      row_write;
  logic [ROWS-1:0][5:0] row_address;

  assign row_enable[0]  = u_tb.dut.g_lane[0].u_lane.u_state_a.chip_enable;
  assign row_write[0]   = u_tb.dut.g_lane[0].u_lane.u_state_a.write_enable;
  assign row_address[0] = u_tb.dut.g_lane[0].u_lane.u_state_a.address;
  assign row_enable[1]  = u_tb.dut.g_lane[0].u_lane.u_row_b.u_state_b.chip_enable;
  assign row_write[1]   = u_tb.dut.g_lane[0].u_lane.u_row_b.u_state_b.write_enable;
  assign row_address[1] = u_tb.dut.g_lane[0].u_lane.u_row_b.u_state_b.address;
  assign row_enable[2]  = u_tb.dut.g_lane[0].u_lane.u_record.u_row_c.chip_enable;
  assign row_write[2]   = u_tb.dut.g_lane[0].u_lane.u_record.u_row_c.write_enable;
  assign row_address[2] = u_tb.dut.g_lane[0].u_lane.u_record.u_row_c.address;

  task automatic fail(input string what, input int row, input int context_index);
    $display("BENCH FAIL rows: %s for context %0d at cycle %0d, whose admission write of %s waits since cycle %0d",
             what, context_index, cycle_count, row_name[row], since[row][context_index]);
    dmt_tb_pkg::bench_stop();
  endtask

  // Sampled on the falling edge, where the cycle's ports have settled: first the reads of
  // the cycle against the writes still waiting, then the cycle's admission, then its
  // writes (row A is written in the admission's own cycle).
  always @(negedge clk) begin
    cycle_count++;
    if (u_tb.dut.g_lane[0].u_lane.rst) begin
      // a reset frees every context: no row is read before the next admission writes it
      foreach (pending[r, c]) pending[r][c] = 1'b0;
    end else begin
      // a step reads row A in stage 1, a root step row B too
      if (u_tb.dut.g_lane[0].u_lane.issue_valid && !u_tb.dut.g_lane[0].u_lane.issue_admit) begin
        issues_checked++;
        if (pending[0][u_tb.dut.g_lane[0].u_lane.issue_context]) begin
          fail("a step issues", 0, u_tb.dut.g_lane[0].u_lane.issue_context);
        end
        if (u_tb.dut.g_lane[0].u_lane.issue_root
            && pending[1][u_tb.dut.g_lane[0].u_lane.issue_context]) begin
          fail("a root step issues", 1, u_tb.dut.g_lane[0].u_lane.issue_context);
        end
      end

      // a macro read: a root read or a late read of row B, a record read of row C
      for (int r = 0; r < ROWS; r++) begin
        if (row_enable[r] && !row_write[r]) begin
          reads_checked++;
          if (pending[r][row_address[r]]) begin
            fail({row_name[r], " is read"}, r, row_address[r]);
          end
        end
      end

      if (u_tb.dut.g_lane[0].u_lane.issue_admit) begin
        admissions++;
        for (int r = 0; r < ROWS; r++) begin
          pending[r][u_tb.dut.g_lane[0].u_lane.issue_context] = 1'b1;
          since[r][u_tb.dut.g_lane[0].u_lane.issue_context] = cycle_count;
        end
      end

      for (int r = 0; r < ROWS; r++) begin
        if (row_enable[r] && row_write[r] && pending[r][row_address[r]]) begin
          pending[r][row_address[r]] = 1'b0;
          if (cycle_count - since[r][row_address[r]] > longest_wait[r]) begin
            longest_wait[r] = cycle_count - since[r][row_address[r]];
          end
        end
      end
    end
  end

  final begin
    $display("rows: %0d admissions, %0d step issues and %0d macro reads checked; longest wait of an admission write: row A %0d, row B %0d, row C %0d cycles",
             admissions, issues_checked, reads_checked, longest_wait[0], longest_wait[1], longest_wait[2]);
  end

endmodule
