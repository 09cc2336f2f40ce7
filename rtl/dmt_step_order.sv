// Stage 11 of a step: the order of the survivors.
// Stage 10 compares the starts of each pair of children. A survivor's rank is the
// number of survivors before it by start, ties by lower child number; output slot r
// takes the survivor of rank r, and slots past the count are zero.
module dmt_step_order
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage10_t                    survivor,

  // survivors, to the stage-11 register
  output logic [2:0]                  count,
  output logic [3:0][1:0]             child,
  output logic [3:0][2:0][HEIGHT_W-1:0] height,
  output logic [3:0][5:0]             path,
  output logic [3:0][1:0]             level,
  output logic signed [3:0][T_W-1:0]  start
);

  // j comes before i when its start is lower, or equal and j < i
  logic [3:0][3:0] ahead;    // [i][j]

  always_comb begin
    ahead = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = survivor.lower[child_pair(i, j)];
        ahead[j][i] = !survivor.lower[child_pair(i, j)];
      end
    end
  end

  // ranks among the survivors
  logic [3:0][1:0] rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j != i && survivor.survive[j] && ahead[i][j]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  // survivor count
  always_comb begin
    count = '0;
    for (int i = 0; i < 4; i++) begin
      count = count + 3'(survivor.survive[i]);
    end
  end

  // child fields: path bits of the new level below the node's, corners in the child's order
  logic [3:0][2:0][HEIGHT_W-1:0] child_height;
  logic [3:0][5:0]               child_path;
  logic [1:0]                    child_level;

  assign child_level = survivor.level + 2'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        child_height[i][k] = survivor.height[child_vertex(i, k)];
      end
      child_path[i] = survivor.path | (6'(i) << (4 - 2 * int'(survivor.level)));
    end
  end

  // one-hot select of each output slot
  always_comb begin
    child = '0;
    height = '0;
    path = '0;
    level = '0;
    start = '0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        if (survivor.survive[i] && rank[i] == 2'(r)) begin
          child[r] |= 2'(i);
          height[r] |= child_height[i];
          path[r] |= child_path[i];
          level[r] |= child_level;
          start[r] |= survivor.start[i];
        end
      end
    end
  end

endmodule
