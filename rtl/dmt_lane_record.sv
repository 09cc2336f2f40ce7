// Record row C of a lane and its record port. The single macro port serves, in order, the
// write of an accepted hit, the id write of an admission (held one entry deep when a hit
// write takes the cycle), and the read of an ending context's record, which is then held
// on record_valid until the egress takes it.
module dmt_lane_record
  import dmt_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // accepted hit: id, t, u, v and leaf of the context's new best; a result that may
  // bring one keeps the port from a record read
  input  logic          hit_possible,
  input  logic          hit_write,
  input  logic [5:0]    hit_context,
  input  logic [15:0]   hit_id,
  input  logic [31:0]   hit_t,
  input  logic [31:0]   hit_u,
  input  logic [31:0]   hit_v,
  input  logic [5:0]    hit_leaf,

  // admission: the new ray's id
  input  logic          admit_write,
  input  logic [5:0]    admit_context,
  input  logic [15:0]   admit_id,
  output logic          admit_held,

  // ending context, with its flags
  input  logic          ending_valid,
  input  logic [5:0]    ending_context,
  input  logic          ending_hit,
  input  logic          ending_limit,
  output logic          skip,
  output logic          pick,
  output logic          done,
  output logic [5:0]    done_context,

  // to the egress
  output logic          record_valid,
  input  logic          record_ready,
  output logic [127:0]  record_data
);

  // admission write held behind a result
  logic        held_valid;
  logic [5:0]  held_context;
  logic [15:0] held_id;

  assign admit_held = held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (admit_write && hit_possible) begin
      held_valid <= 1'b1;
    end else if (!hit_possible) begin
      held_valid <= 1'b0;
    end else if (hit_write && hit_context == held_context) begin
      // the hit write carries the id too, and a later id-only write would erase its hit
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_write) begin
      held_context <= admit_context;
      held_id <= admit_id;
    end
  end

  // Port order: hit write, admission write, record read. A result holds the port's
  // address whether or not it brings a hit, so that only the write enable waits for
  // the hit decision.
  logic        reading;
  logic        read_now;
  logic        write_now;
  logic [5:0]  write_context;
  logic [255:0] write_row;

  logic [255:0] hit_row;
  logic [255:0] id_row;

  always_comb begin
    hit_row = '0;
    hit_row[C_ID_LSB +: 16]  = hit_id;
    hit_row[C_T_LSB +: 32]   = hit_t;
    hit_row[C_U_LSB +: 32]   = hit_u;
    hit_row[C_V_LSB +: 32]   = hit_v;
    hit_row[C_LEAF_LSB +: 6] = hit_leaf;
  end

  always_comb begin
    id_row = '0;
    id_row[C_ID_LSB +: 16] = held_valid ? held_id : admit_id;
  end

  assign write_now     = hit_write || (!hit_possible && (held_valid || admit_write));
  assign write_context = hit_possible ? hit_context : (held_valid ? held_context : admit_context);
  assign write_row     = hit_possible ? hit_row : id_row;

  // the read waits for any result, so that it does not hang on the hit decision
  assign read_now = !hit_possible && !held_valid && !admit_write
                    && ending_valid && !record_valid && !reading;
  assign pick = read_now;
  assign skip = ending_valid && !record_valid && !reading;

  logic [255:0] read_row;

  dmt_sram_64x256 u_row_c (
    .clk          (clk),
    .chip_enable  (write_now || read_now),
    .write_enable (write_now),
    .address      (read_now ? ending_context : write_context),
    .write_data   (write_row),
    .read_data    (read_row)
  );

  // record register
  logic [5:0] record_context;
  logic       record_hit;
  logic       record_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      record_context <= ending_context;
      record_hit <= ending_hit;
      record_limit <= ending_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (reading) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  // hit record: t, u, v and leaf are zero without a hit
  logic [127:0] record_next;

  always_comb begin
    record_next = '0;
    record_next[15:0]  = read_row[C_ID_LSB +: 16];
    record_next[16]    = record_hit;
    record_next[19:17] = record_limit ? STATUS_STEP_LIMIT : STATUS_DONE;
    if (record_hit) begin
      record_next[25:20]  = read_row[C_LEAF_LSB +: 6];
      record_next[63:32]  = read_row[C_T_LSB +: 32];
      record_next[95:64]  = read_row[C_U_LSB +: 32];
      record_next[127:96] = read_row[C_V_LSB +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      record_data <= record_next;
    end
  end

  assign done = record_valid && record_ready;
  assign done_context = record_context;

endmodule
