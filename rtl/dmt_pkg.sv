// Shared sizes and field positions of the displaced micro-triangle unit
package dmt_pkg;

  // sizes
  localparam int CONTEXTS      = 64;
  localparam int SLOTS         = 13;
  localparam int STACK_DEPTH   = 8;
  localparam int BANKS         = 4;
  localparam int MISS_ENTRIES  = 16;
  localparam int LINE_BITS     = 512;
  localparam int LINE_ADDR_W   = 34;   // VA[39:6]
  localparam int SET_W         = 6;    // VA[13:8]
  localparam int TAG_W         = 26;   // VA[39:14]
  localparam int HEIGHT_W      = 11;

  // a ray in the setup unit's queue: {id, line, t_min, t_max, direction, origin}
  localparam int RAY_ROW_W     = 16 + LINE_ADDR_W + 64 + 192;
  localparam int STEP_LIMIT_W  = 13;
  localparam int STEP_LIMIT_RESET = 4096;

  // fixed point of a ray: value = int * 2^(E - 24)
  localparam int AE_W  = 23;   // edge slope a_u, a_v, a_s, signed
  localparam int AH_W  = 14;   // height slope a_h, signed
  localparam int B_W   = 26;   // offsets b_u, b_v, b_s, b_h, signed
  localparam int T_W   = 28;   // crossings and ray interval, signed
  localparam int TF_W  = 23;   // stacked t_near: 5-bit exponent, 18-bit mantissa

  // beat types on req_data[3:0]
  localparam logic [3:0] BEAT_RAY      = 4'h1;
  localparam logic [3:0] BEAT_TRIANGLE = 4'h2;

  // hit record status on hit_data[19:17]
  localparam logic [2:0] STATUS_DONE        = 3'd0;
  localparam logic [2:0] STATUS_STEP_LIMIT  = 3'd1;
  localparam logic [2:0] STATUS_BAD_RAY     = 3'd2;
  localparam logic [2:0] STATUS_DEGENERATE  = 3'd3;
  localparam logic [2:0] STATUS_RANGE       = 3'd4;

  // ray state row A (context state macro 0)
  localparam int A_BH_LSB   = 0;     // b_h  [25:0]
  localparam int A_BS_LSB   = 26;    // b_s  [51:26]
  localparam int A_BV_LSB   = 52;    // b_v  [77:52]
  localparam int A_BU_LSB   = 78;    // b_u  [103:78]
  localparam int A_AH_LSB   = 104;   // a_h  [117:104]
  localparam int A_AS_LSB   = 118;   // a_s  [140:118]
  localparam int A_AV_LSB   = 141;   // a_v  [163:141]
  localparam int A_AU_LSB   = 164;   // a_u  [186:164]
  localparam int A_ZERO_LSB = 187;   // zero-slope flags {h, s, v, u} [190:187]
  localparam int A_EXP_LSB  = 191;   // E, signed [198:191]
  localparam int A_ID_LSB   = 199;   // ray id [214:199]
  localparam int A_LINE_LSB = 215;   // block VA[39:6] [248:215]

  // ray state row B (context state macro 1): FP32 fields
  localparam int B_OU_LSB   = 0;
  localparam int B_OV_LSB   = 32;
  localparam int B_OH_LSB   = 64;
  localparam int B_DU_LSB   = 96;
  localparam int B_DV_LSB   = 128;
  localparam int B_DH_LSB   = 160;
  localparam int B_TMIN_LSB = 192;
  localparam int B_TMAX_LSB = 224;

  // hit record row C (context state macro 2)
  localparam int C_ID_LSB   = 0;     // ray id [15:0]
  localparam int C_T_LSB    = 16;    // t [47:16]
  localparam int C_U_LSB    = 48;    // u [79:48]
  localparam int C_V_LSB    = 80;    // v [111:80]
  localparam int C_LEAF_LSB = 112;   // leaf [117:112]

  // stack entry
  localparam int S_TNEAR_LSB = 0;    // t_near, 23-bit float [22:0]
  localparam int S_H2_LSB    = 23;   // corner c2 height [33:23]
  localparam int S_H1_LSB    = 34;   // corner c1 height [44:34]
  localparam int S_H0_LSB    = 45;   // corner c0 height [55:45]
  localparam int S_PATH_LSB  = 56;   // path [61:56], child at level 1 in [61:60]
  localparam int S_LEVEL_LSB = 62;   // level [63:62]

  // leaf queue entry, lane to secant unit
  localparam int LEAF_W = 285;
  localparam int L_TMIN_LSB = 0;     // t_min FP32 [31:0]
  localparam int L_DH_LSB   = 32;
  localparam int L_DV_LSB   = 64;
  localparam int L_DU_LSB   = 96;
  localparam int L_OH_LSB   = 128;
  localparam int L_OV_LSB   = 160;
  localparam int L_OU_LSB   = 192;   // [223:192]
  localparam int L_H2_LSB   = 224;   // [234:224]
  localparam int L_H1_LSB   = 235;   // [245:235]
  localparam int L_H0_LSB   = 246;   // [256:246]
  localparam int L_LEAF_LSB = 257;   // path [262:257]
  localparam int L_ID_LSB   = 263;   // ray id [278:263]
  localparam int L_CTX_LSB  = 279;   // context [284:279]

  // secant result, secant unit to lane
  localparam int RES_W = 119;
  localparam int R_V_LSB    = 0;     // v FP32 [31:0]
  localparam int R_U_LSB    = 32;    // u [63:32]
  localparam int R_T_LSB    = 64;    // t [95:64]
  localparam int R_ID_LSB   = 96;    // ray id [111:96]
  localparam int R_LEAF_LSB = 112;   // leaf [117:112]
  localparam int R_HIT      = 118;   // hit accepted by the unit
  localparam int RES_CTX_W  = 6;     // context travels beside the result

  // correction slot of grid vertex (x, y), x + y <= 8
  function automatic int vertex_slot(input int x, input int y);
    return 9 * y - (y * (y - 1)) / 2 + x;
  endfunction

endpackage
