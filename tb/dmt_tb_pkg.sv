// Register map, record fields, vector capacities and the failure stop of the DMT top-level bench.
package dmt_tb_pkg;

  // register offsets (DMT interface, Register port)
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_STEP_LIMIT  = 12'h00C;
  localparam logic [11:0] REG_ERROR       = 12'h010;
  localparam logic [11:0] REG_RAYS_IN     = 12'h014;
  localparam logic [11:0] REG_RAYS_OUT    = 12'h018;
  localparam logic [11:0] REG_STEPS       = 12'h01C;
  localparam logic [11:0] REG_L1_REQUESTS = 12'h020;

  // register contents
  localparam logic [31:0] ID_BASE          = 32'h444D5400;
  localparam logic [31:0] CONTROL_FLUSH    = 32'h1;
  localparam logic [31:0] STATUS_BUSY      = 32'h1;
  localparam logic [31:0] STATUS_IDLE      = 32'h2;
  localparam logic [31:0] STEP_LIMIT_MASK  = 32'h1FFF;
  localparam logic [31:0] ERROR_PROTOCOL   = 32'h1;
  localparam logic [31:0] ERROR_UNEXPECTED = 32'h2;
  localparam logic [31:0] ERROR_UNMAPPED   = 32'h4;

  // contexts of one lane (DMT specification, Contexts and issue slots)
  localparam int LANE_CONTEXTS = 64;

  // L1 link limit (DMT interface, L1 link)
  localparam int L1_CREDITS = 16;

  // capacities of the vector arrays
  localparam int MAX_BEATS  = 8192;
  localparam int MAX_RAYS   = 4096;
  localparam int MAX_LINES  = 4096;
  localparam int META_WORDS = 8;

  // meta words of a vector set
  localparam int META_BEATS = 0;
  localparam int META_RAYS  = 1;
  localparam int META_LINES = 2;
  localparam int META_STEPS = 3;
  localparam int META_LEAVES = 4;
  localparam int META_RUN0  = 5;
  localparam int META_RUN1  = 6;
  localparam int META_RUN2  = 7;

  // record fields (DMT interface, Hit link)
  function automatic logic [15:0] record_id(input logic [127:0] record);
    return record[15:0];
  endfunction

  function automatic logic [2:0] record_status(input logic [127:0] record);
    return record[19:17];
  endfunction

  // request beat fields (DMT interface, Request link)
  function automatic logic [3:0] beat_type(input logic [511:0] beat);
    return beat[3:0];
  endfunction

  function automatic logic [15:0] beat_ray_id(input logic [511:0] beat);
    return beat[19:4];
  endfunction

  // Ends the run after the caller has printed its BENCH FAIL line.
  task automatic bench_stop();
    $error("bench check failed");
    $finish;
  endtask

endpackage
