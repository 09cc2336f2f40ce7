// Row B of a lane (local ray and t range, one row a context) and its single macro port.
// The port serves, in order: the late read of a level-2 step (stage 11, its leaves' ray
// fields), a held admission write, an admission write, and a root step's stage-1 read of
// t_min and t_max. An admission that meets a late read leaves its row in the hold
// register, which writes in the next cycle without a late read; the late read therefore
// never loses the port (DMT specification, Pipeline of a lane). A root step that meets a
// late read or the held write is squashed, as before, and issues again in its slot. The
// held context is no ready candidate until its row is written (dmt_lane_contexts), so
// that no step of it reads the row before the admission's write.
module dmt_lane_row_b (
  input  logic         clk,
  input  logic         rst,

  // stage 11: the late read of a level-2 step
  input  logic         late_read,
  input  logic [5:0]   late_context,

  // stage 1: an admission's write, or a root step's read
  input  logic         issue_valid,
  input  logic         issue_root,
  input  logic         issue_admit,
  input  logic [5:0]   issue_context,
  input  logic [255:0] admit_row,

  // a held write waits: no admission may issue, and its context may not issue again
  output logic         admit_held,
  output logic [5:0]   admit_held_context,

  // the root step that issues now lost the port
  output logic         root_lost,

  output logic [255:0] read_data
);

  logic         held_valid;
  logic [5:0]   held_context;
  logic [255:0] held_row;
  logic         held_write;
  logic         admit_write;
  logic         admit_hold;

  assign held_write  = held_valid && !late_read;
  assign admit_hold  = issue_admit && late_read;
  assign admit_write = issue_admit && !late_read;
  assign admit_held  = held_valid;
  assign admit_held_context = held_context;
  assign root_lost   = issue_valid && issue_root && !issue_admit && (late_read || held_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (admit_hold) begin
      held_valid <= 1'b1;
    end else if (held_write) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_hold) begin
      held_context <= issue_context;
      held_row     <= admit_row;
    end
  end

  dmt_sram_64x256 u_state_b (
    .clk          (clk),
    .chip_enable  (late_read || held_write || (issue_valid && issue_root)),
    .write_enable (!late_read && (held_write || admit_write)),
    .address      (late_read ? late_context : (held_write ? held_context : issue_context)),
    .write_data   (held_write ? held_row : admit_row),
    .read_data    (read_data)
  );

  // An admission issues only with the hold register empty. The admitted root step's own
  // stage 11 (level 0, no late read) frees the port within 10 cycles. The held context's
  // first late read comes after its root step commits; a root step that gives the context
  // back in stage 2 (slot rule) makes it ready, but the context is no ready candidate while
  // its write waits: no step of the held context issues, so none reads the row unwritten.
  assert property (@(posedge clk) disable iff (rst) !(admit_hold && held_valid));
  assert property (@(posedge clk) disable iff (rst)
                   held_valid && late_read |-> late_context != held_context);
  assert property (@(posedge clk) disable iff (rst)
                   held_valid && issue_valid && !issue_admit |-> issue_context != held_context);

endmodule
