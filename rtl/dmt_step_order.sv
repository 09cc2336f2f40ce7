// Stage 11 of a step: culling and the order of the survivors.
// A child survives when its interval is not empty and its side tests passed. Its rank
// is the number of survivors before it by start, ties by lower child number; output
// slot r takes the survivor of rank r, and slots past the count are zero.
module dmt_step_order
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage10_t                    interval,

  // survivors, to the stage-11 register
  output logic [2:0]                  count,
  output logic [3:0][1:0]             child,
  output logic [3:0][2:0][HEIGHT_W-1:0] height,
  output logic [3:0][5:0]             path,
  output logic [3:0][1:0]             level,
  output logic signed [3:0][T_W-1:0]  start
);

  // culling: start <= end
  logic [3:0] survive;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [T_W-1:0] start_i;
      logic signed [T_W-1:0] finish_i;
      start_i = interval.start[i];
      finish_i = interval.finish[i];
      survive[i] = interval.side_pass[i] && start_i <= finish_i;
    end
  end

  // ranks from pairwise comparisons of the starts
  logic [3:0][1:0] rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 4; j++) begin
        logic signed [T_W-1:0] start_i;
        logic signed [T_W-1:0] start_j;
        start_i = interval.start[i];
        start_j = interval.start[j];
        if (j != i && survive[j] && (start_j < start_i || (start_j == start_i && j < i))) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  // survivor count
  always_comb begin
    count = '0;
    for (int i = 0; i < 4; i++) begin
      count = count + 3'(survive[i]);
    end
  end

  // child fields: path bits of the new level below the node's, corners in the child's order
  logic [3:0][2:0][HEIGHT_W-1:0] child_height;
  logic [3:0][5:0]               child_path;
  logic [1:0]                    child_level;

  assign child_level = interval.level + 2'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        child_height[i][k] = interval.height[child_vertex(i, k)];
      end
      child_path[i] = interval.path | (6'(i) << (4 - 2 * int'(interval.level)));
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
        if (survive[i] && rank[i] == 2'(r)) begin
          child[r] |= 2'(i);
          height[r] |= child_height[i];
          path[r] |= child_path[i];
          level[r] |= child_level;
          start[r] |= interval.start[i];
        end
      end
    end
  end

endmodule
