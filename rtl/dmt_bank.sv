// Cache bank: two ways of 64 sets with 64-byte lines, read in one cycle.
// In stage 4 the macro pins take the fill when there is one, else the crossbar's read.
// In stage 5 both tags come out with the data, are compared with the registered read tag
// and the valid flops, and the hitting way's line is registered with the hit and the victim.
// Valid and least-recently-used bits are flip-flops; flush_clear empties the bank. A fill
// writes the way that the miss table reserved for it at its request.
module dmt_bank
  import dmt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // read from the crossbar, stage 4
  input  logic                 read_valid,
  input  logic [SET_W-1:0]     read_set,
  input  logic [TAG_W-1:0]     read_tag,

  // fill from the miss table; owns the bank for the cycle
  input  logic                 fill_valid,
  input  logic                 fill_way,
  input  logic [SET_W-1:0]     fill_set,
  input  logic [TAG_W-1:0]     fill_tag,
  input  logic [LINE_BITS-1:0] fill_data,

  // flush
  input  logic                 flush_clear,

  // result of the read, stage 5 register
  output logic                 out_valid,
  output logic                 out_hit,
  output logic                 out_victim,
  output logic [LINE_BITS-1:0] out_data
);

  localparam int SETS     = 1 << SET_W;
  localparam int WAYS     = 2;
  localparam int TAG_WORD = TAG_W + 2;
  localparam int HALF     = LINE_BITS / 2;

  // replacement state per set
  logic [WAYS-1:0][SETS-1:0] line_valid;
  logic [SETS-1:0]           lru_way;

  // stage 5 read registers
  logic                      stage5_valid;
  logic [SET_W-1:0]          stage5_set;
  logic [TAG_W-1:0]          stage5_tag;

  // macro pins: the fill writes one way, a read enables both
  logic [SET_W-1:0]    macro_address;
  logic [WAYS-1:0]     macro_enable;
  logic [TAG_WORD-1:0] fill_tag_word;

  assign macro_address = fill_valid ? fill_set : read_set;
  assign fill_tag_word = {^fill_tag[TAG_W-1:13], ^fill_tag[12:0], fill_tag};

  for (genvar way = 0; way < WAYS; way++) begin : g_enable
    assign macro_enable[way] = fill_valid ? (fill_way == way) : read_valid;
  end

  // data and tag macros: way w in data macros 2w (low half) and 2w+1 (high half)
  logic [WAYS-1:0][LINE_BITS-1:0] way_data;
  logic [WAYS-1:0][TAG_WORD-1:0]  way_tag_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    dmt_sram_64x256 u_data_low (
      .clk          (clk),
      .chip_enable  (macro_enable[way]),
      .write_enable (fill_valid),
      .address      (macro_address),
      .write_data   (fill_data[HALF-1:0]),
      .read_data    (way_data[way][HALF-1:0])
    );

    dmt_sram_64x256 u_data_high (
      .clk          (clk),
      .chip_enable  (macro_enable[way]),
      .write_enable (fill_valid),
      .address      (macro_address),
      .write_data   (fill_data[LINE_BITS-1:HALF]),
      .read_data    (way_data[way][LINE_BITS-1:HALF])
    );

    dmt_sram_64x28 u_tag (
      .clk          (clk),
      .chip_enable  (macro_enable[way]),
      .write_enable (fill_valid),
      .address      (macro_address),
      .write_data   (fill_tag_word),
      .read_data    (way_tag_word[way])
    );
  end

  // stage 4 to 5
  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_set <= read_set;
    stage5_tag <= read_tag;
  end

  // tag compare; a parity mismatch fails the compare, so it reads as a miss
  logic [TAG_WORD-1:0] expected_tag_word;
  logic [WAYS-1:0]     way_hit;

  assign expected_tag_word = {^stage5_tag[TAG_W-1:13], ^stage5_tag[12:0], stage5_tag};

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_hit[way] = line_valid[way][stage5_set] && (way_tag_word[way] == expected_tag_word);
  end

  // victim of the read set: an invalid way first, else the least recently used; the miss
  // table takes the other way where this one is reserved
  logic read_victim;

  always_comb begin
    if (!line_valid[0][stage5_set]) begin
      read_victim = 1'b0;
    end else if (!line_valid[1][stage5_set]) begin
      read_victim = 1'b1;
    end else begin
      read_victim = lru_way[stage5_set];
    end
  end

  // stage 5 output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_hit    <= 1'b0;
      out_victim <= 1'b0;
    end else begin
      out_valid  <= stage5_valid;
      out_hit    <= stage5_valid && (|way_hit);
      out_victim <= read_victim;
    end
  end

  // line register, clocked only after a read; the macro output holds in between
  logic data_clk;

  dmt_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (stage5_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= way_hit[0] ? way_data[0] : way_data[1];
  end

  // valid bits: a fill sets its way, a flush clears all
  for (genvar way = 0; way < WAYS; way++) begin : g_valid
    for (genvar set = 0; set < SETS; set++) begin : g_set
      always_ff @(posedge clk) begin
        if (rst || flush_clear) begin
          line_valid[way][set] <= 1'b0;
        end else if (fill_valid && fill_set == set && fill_way == way) begin
          line_valid[way][set] <= 1'b1;
        end
      end
    end
  end

  // least recently used way: a fill or a read hit makes its way the most recent; the fill wins.
  // No reset: a set's bit is written by its first fill before both ways are valid and it is read.
  for (genvar set = 0; set < SETS; set++) begin : g_lru
    always_ff @(posedge clk) begin
      if (fill_valid && fill_set == set) begin
        lru_way[set] <= !fill_way;
      end else if (stage5_valid && (|way_hit) && stage5_set == set) begin
        lru_way[set] <= way_hit[0];
      end
    end
  end

  // the crossbar never reads a bank that a fill owns
  assert property (@(posedge clk) disable iff (rst) !(fill_valid && read_valid));

endmodule
