module clu_reference;

  localparam int CELLS = 4096;
  localparam int TILE_CAP = 4096;
  localparam int STRIPE_CAP = 1024;
  localparam int BUDGET_SWEEPS = 8;
  localparam int BUDGET_PAIRS = 2048;

  // kept as variables so that the simulator does not unroll the loops below
  int grid = 64;
  int stripes = 4;
  int stripe_cols = 16;

  // tile under construction
  logic [63:0] beat [$];
  logic [3:0]  cell_shift = 4'd4;
  logic [15:0] origin_x = 16'd0;
  logic [15:0] origin_y = 16'd0;
  logic [31:0] thresh_sq = 32'd0;

  // prediction
  logic [15:0] id [$];
  int dropped = 0;
  int unbinned = 0;
  int sweeps = 0;
  int seam_pairs = 0;
  int components = 0;
  int max_pairs = 0;
  int stripe_points [4];
  int stripe_pairs [4];
  int stripe_sweeps [4];
  bit budget_met = 1'b0;

  // working state
  int cell_of [$];
  int next_point [$];
  int head [CELLS];
  int count [CELLS];
  int parent [CELLS];
  int label [CELLS];
  int label_next [CELLS];
  bit [7:0] links [CELLS];
  int pair_west [$];
  int pair_east [$];

  // neighbour offsets, bit order N, NE, E, SE, S, SW, W, NW
  int row_step [8] = '{-1, -1, 0, 1, 1, 1, 0, -1};
  int col_step [8] = '{0, 1, 1, 1, 0, -1, -1, -1};

  task automatic clear();
    beat.delete();
  endtask

  task automatic configure(input logic [3:0] shift, input logic [15:0] ox, input logic [15:0] oy,
                           input logic [31:0] thresh);
    cell_shift = shift;
    origin_x = ox;
    origin_y = oy;
    thresh_sq = thresh;
  endtask

  task automatic add(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z,
                     input logic [15:0] intensity);
    beat.push_back({intensity, z, y, x});
  endtask

  function automatic int bin_cell(input logic [15:0] x, input logic [15:0] y);
    int dx;
    int dy;
    int col;
    int row;
    dx = int'($signed(x)) - int'($signed(origin_x));
    dy = int'($signed(y)) - int'($signed(origin_y));
    if (dx < 0 || dy < 0)
      return -1;
    col = dx >> cell_shift;
    row = dy >> cell_shift;
    if (col >= grid || row >= grid)
      return -1;
    return row * grid + col;
  endfunction

  function automatic int find(input int grid_cell);
    int root;
    int step;
    root = grid_cell;
    while (parent[root] != root)
      root = parent[root];
    while (parent[grid_cell] != root) begin
      step = parent[grid_cell];
      parent[grid_cell] = root;
      grid_cell = step;
    end
    return root;
  endfunction

  function automatic longint distance_sq(input logic [63:0] a, input logic [63:0] b);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'($signed(a[15:0])) - longint'($signed(b[15:0]));
    dy = longint'($signed(a[31:16])) - longint'($signed(b[31:16]));
    dz = longint'($signed(a[47:32])) - longint'($signed(b[47:32]));
    return dx * dx + dy * dy + dz * dz;
  endfunction

  // first hit ends the cell pair, as in the pair test
  function automatic bit cells_linked(input int a, input int b);
    int i;
    int j;
    i = head[a];
    while (i >= 0) begin
      j = head[b];
      while (j >= 0) begin
        if (distance_sq(beat[i], beat[j]) <= longint'(thresh_sq))
          return 1'b1;
        j = next_point[j];
      end
      i = next_point[i];
    end
    return 1'b0;
  endfunction

  // one copy of the prediction, run for every caller
  bit busy = 1'b0;

  task automatic predict();
    busy = 1'b1;
    wait (busy == 1'b0);
  endtask

  always @(posedge busy) begin
    compute();
    busy = 1'b0;
  end

  task automatic compute();
    int total;
    int grid_cell;
    int stripe;
    int row;
    int col;
    int other;
    int other_row;
    int other_col;
    int owner;
    int root_a;
    int root_b;
    int direction;
    int pass;
    bit changed;
    int seen [longint];
    longint key;

    total = beat.size();
    id.delete();
    cell_of.delete();
    next_point.delete();
    pair_west.delete();
    pair_east.delete();
    dropped = 0;
    unbinned = 0;
    seam_pairs = 0;
    components = 0;
    max_pairs = 0;
    sweeps = 0;
    for (int s = 0; s < stripes; s++) begin
      stripe_points[s] = 0;
      stripe_pairs[s] = 0;
      stripe_sweeps[s] = 0;
    end
    for (int c = 0; c < CELLS; c++) begin
      head[c] = -1;
      count[c] = 0;
      parent[c] = c;
      links[c] = 8'd0;
      label[c] = c;
    end

    // binning and caps
    for (int i = 0; i < total; i++) begin
      next_point.push_back(-1);
      grid_cell = -2;
      if (i >= TILE_CAP) begin
        dropped++;
      end else begin
        grid_cell = bin_cell(beat[i][15:0], beat[i][31:16]);
        if (grid_cell < 0) begin
          unbinned++;
        end else begin
          stripe = (grid_cell % grid) / stripe_cols;
          if (stripe_points[stripe] >= STRIPE_CAP) begin
            dropped++;
            grid_cell = -2;
          end else begin
            stripe_points[stripe]++;
            next_point[i] = head[grid_cell];
            head[grid_cell] = i;
            count[grid_cell]++;
          end
        end
      end
      cell_of.push_back(grid_cell);
    end

    // pair tests over touching occupied cells, each cell pair once
    for (int c = 0; c < CELLS; c++) begin
      if (count[c] == 0)
        continue;
      row = c / grid;
      col = c % grid;
      for (direction = 2; direction <= 5; direction++) begin
        other_row = row + row_step[direction];
        other_col = col + col_step[direction];
        if (other_row < 0 || other_row >= grid || other_col < 0 || other_col >= grid)
          continue;
        other = other_row * grid + other_col;
        if (count[other] == 0)
          continue;
        owner = (col < other_col ? col : other_col) / stripe_cols;
        stripe_pairs[owner] += count[c] * count[other];
        if (!cells_linked(c, other))
          continue;
        root_a = find(c);
        root_b = find(other);
        if (root_a < root_b)
          parent[root_b] = root_a;
        else if (root_b < root_a)
          parent[root_a] = root_b;
        if (col / stripe_cols == other_col / stripe_cols) begin
          links[c][direction] = 1'b1;
          links[other][(direction + 4) % 8] = 1'b1;
        end else if (col < other_col) begin
          pair_west.push_back(c);
          pair_east.push_back(other);
        end else begin
          pair_west.push_back(other);
          pair_east.push_back(c);
        end
      end
    end

    // sweeps, each from the previous sweep's labels only
    for (int s = 0; s < stripes; s++) begin
      if (stripe_points[s] == 0)
        continue;
      pass = 0;
      do begin
        pass++;
        changed = 1'b0;
        for (row = 0; row < grid; row++) begin
          for (col = s * stripe_cols; col < (s + 1) * stripe_cols; col++) begin
            grid_cell = row * grid + col;
            label_next[grid_cell] = label[grid_cell];
            for (direction = 0; direction < 8; direction++) begin
              if (links[grid_cell][direction]) begin
                other = (row + row_step[direction]) * grid + col + col_step[direction];
                if (label[other] < label_next[grid_cell])
                  label_next[grid_cell] = label[other];
              end
            end
            if (label_next[grid_cell] != label[grid_cell])
              changed = 1'b1;
          end
        end
        for (row = 0; row < grid; row++)
          for (col = s * stripe_cols; col < (s + 1) * stripe_cols; col++)
            label[row * grid + col] = label_next[row * grid + col];
      end while (changed);
      stripe_sweeps[s] = pass;
      if (pass > sweeps)
        sweeps = pass;
    end

    // distinct seam label pairs
    foreach (pair_west[k]) begin
      key = longint'(label[pair_west[k]]) * 4096 + longint'(label[pair_east[k]]);
      if (label[pair_west[k]] != label[pair_east[k]] && !seen.exists(key)) begin
        seen[key] = 1;
        seam_pairs++;
      end
    end

    for (int c = 0; c < CELLS; c++)
      if (count[c] != 0 && find(c) == c)
        components++;

    for (int i = 0; i < total; i++) begin
      if (cell_of[i] < 0)
        id.push_back(16'hFFFF);
      else
        id.push_back(16'(find(cell_of[i])));
    end

    for (int s = 0; s < stripes; s++)
      if (stripe_pairs[s] > max_pairs)
        max_pairs = stripe_pairs[s];
    budget_met = (sweeps <= BUDGET_SWEEPS) && (max_pairs <= BUDGET_PAIRS);
    if (sweeps > 15)
      sweeps = 15;
  endtask

endmodule
