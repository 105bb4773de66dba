module stripe_merge (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  input  wire         close,
  output wire         done,
  input  wire         east_active,
  input  wire [1:0]   stripe_id,

  input  wire [63:0]  link_e,
  input  wire [63:0]  link_se,
  input  wire [63:0]  link_ne,

  input  wire         own_write,
  input  wire         own_valid,
  input  wire [5:0]   own_row,
  input  wire [9:0]   own_label,
  input  wire         east_valid,
  input  wire [5:0]   east_row,
  input  wire [9:0]   east_label,

  output wire         pair_valid,
  output wire [11:0]  pair_a,
  output wire [11:0]  pair_b,
  input  wire         pair_credit
);

  // phase state
  reg  active;
  reg  closing;
  reg  finished;
  wire finish;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      closing <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      active <= east_active;
      closing <= 1'b0;
      finished <= 1'b0;
    end else if (close) begin
      closing <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
      finished <= 1'b1;
    end
  end

  // edge labels of both sides, as the sweeps write them
  // The copies start from each edge cell's own index, which is where the first sweep starts.
  reg  [9:0]  own_copy [0:63];
  reg  [9:0]  east_copy [0:63];
  integer     r;

  always @(posedge clk) begin
    for (r = 0; r < 64; r = r + 1) begin
      if (start)
        own_copy[r] <= {r[5:0], 4'd15};
      else if (own_valid && own_row == r[5:0])
        own_copy[r] <= own_label;
    end
  end

  always @(posedge clk) begin
    for (r = 0; r < 64; r = r + 1) begin
      if (start)
        east_copy[r] <= {r[5:0], 4'd0};
      else if (east_valid && east_row == r[5:0])
        east_copy[r] <= east_label;
    end
  end

  // links whose pair is owed to the table
  // A link is marked again whenever a label at either end changes, and a mark set in the cycle
  // that the link is taken wins, so the last pair of every link goes out after its last change.
  reg  [63:0] dirty_e;
  reg  [63:0] dirty_se;
  reg  [63:0] dirty_ne;
  wire [63:0] own_hit;
  wire [63:0] east_hit;
  wire [63:0] take_e;
  wire [63:0] take_se;
  wire [63:0] take_ne;

  assign own_hit = own_valid ? (64'd1 << own_row) : 64'd0;
  assign east_hit = east_valid ? (64'd1 << east_row) : 64'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      dirty_e <= 64'd0;
      dirty_se <= 64'd0;
      dirty_ne <= 64'd0;
    end else if (start) begin
      dirty_e <= east_active ? link_e : 64'd0;
      dirty_se <= east_active ? link_se : 64'd0;
      dirty_ne <= east_active ? link_ne : 64'd0;
    end else if (active) begin
      dirty_e <= (dirty_e & ~take_e) | (link_e & (own_hit | east_hit));
      dirty_se <= (dirty_se & ~take_se) | (link_se & (own_hit | (east_hit >> 1)));
      dirty_ne <= (dirty_ne & ~take_ne) | (link_ne & (own_hit | (east_hit << 1)));
    end
  end

  // sweep front
  // Every active stripe writes one row a cycle from the same cycle on, so the front runs on after
  // this stripe's own sweeps end. Row r has passed in the cycle after row r + 3 is written, when
  // every change of its links' labels in that pass has reached the copies.
  reg         front_on;
  reg  [5:0]  front_row;
  wire [63:0] passed;

  always @(posedge clk) begin
    if (!rst_n || start)
      front_on <= 1'b0;
    else if (own_write)
      front_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (own_write)
      front_row <= own_row;
    else if (front_on)
      front_row <= front_row + 6'd1;
  end

  assign passed = front_on ? (64'd1 << (front_row - 6'd3)) : 64'd0;

  // row groups whose labels held through a whole pass
  // A link is sent only once a later pass has left the labels of its group of eight rows as
  // they were, so that the table is not given pairs that the next sweep replaces, which would
  // deepen its trees.
  reg  [7:0]  quiet_once;
  reg  [7:0]  quiet_group;
  wire [7:0]  group_passed;
  wire [7:0]  group_touched;
  wire [63:0] touched;
  wire [63:0] quiet;
  genvar      g;

  assign touched = own_hit | east_hit | (east_hit << 1) | (east_hit >> 1);

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      assign group_passed[g] = passed[8*g+7];
      assign group_touched[g] = |touched[8*g+7:8*g];
      assign quiet[8*g+7:8*g] = {8{quiet_group[g]}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || start) begin
      quiet_once <= 8'd0;
      quiet_group <= 8'd0;
    end else if (closing) begin
      quiet_group <= 8'hff;
    end else begin
      quiet_once <= (quiet_once | group_passed) & ~group_touched;
      quiet_group <= (quiet_group | (quiet_once & group_passed)) & ~group_touched;
    end
  end

  // next link: lowest row first, and E', SE', NE' within a row
  wire [63:0] dirty_all;
  wire [63:0] dirty_any;
  reg  [5:0]  found_row;
  wire        found;
  integer     i;

  assign dirty_all = dirty_e | dirty_se | dirty_ne;
  assign dirty_any = dirty_all & quiet;
  assign found = |dirty_any;

  always @(*) begin
    found_row = 6'd0;
    for (i = 63; i >= 0; i = i - 1)
      if (dirty_any[i])
        found_row = i[5:0];
  end

  wire       found_e = dirty_e[found_row];
  wire       found_se = dirty_se[found_row];
  wire [1:0] found_kind = found_e ? 2'd0 : found_se ? 2'd1 : 2'd2;

  // link taken, labels read in the next cycle
  reg        read_valid;
  reg  [5:0] read_row;
  reg  [1:0] read_kind;
  wire       read_move;
  wire       pick;

  assign pick = active & found & (~read_valid | read_move);
  assign take_e = (pick && found_kind == 2'd0) ? (64'd1 << found_row) : 64'd0;
  assign take_se = (pick && found_kind == 2'd1) ? (64'd1 << found_row) : 64'd0;
  assign take_ne = (pick && found_kind == 2'd2) ? (64'd1 << found_row) : 64'd0;

  always @(posedge clk) begin
    if (!rst_n || start)
      read_valid <= 1'b0;
    else if (pick)
      read_valid <= 1'b1;
    else if (read_move)
      read_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (pick) begin
      read_row <= found_row;
      read_kind <= found_kind;
    end
  end

  wire [5:0] east_of_link = (read_kind == 2'd0) ? read_row :
                            (read_kind == 2'd1) ? read_row + 6'd1 :
                                                  read_row - 6'd1;
  wire [9:0] own_now = own_copy[read_row];
  wire [9:0] east_now = east_copy[east_of_link];
  wire [1:0] east_id = stripe_id + 2'd1;

  // repeat filter over the last four pairs sent
  reg        pending_valid;
  reg [11:0] pending_a;
  reg [11:0] pending_b;
  reg [3:0]  history_valid;
  reg [11:0] history_a [1:3];
  reg [11:0] history_b [1:3];
  reg        sent;
  reg [11:0] sent_a;
  reg [11:0] sent_b;
  reg [2:0]  credits;

  wire       repeated;
  wire       send;

  assign repeated = (history_valid[0] & (pending_a == sent_a) & (pending_b == sent_b))
                  | (history_valid[1] & (pending_a == history_a[1]) & (pending_b == history_b[1]))
                  | (history_valid[2] & (pending_a == history_a[2]) & (pending_b == history_b[2]))
                  | (history_valid[3] & (pending_a == history_a[3]) & (pending_b == history_b[3]));

  assign send = pending_valid & ~repeated & (credits != 3'd0);
  assign read_move = read_valid & (~pending_valid | repeated | send);

  always @(posedge clk) begin
    if (!rst_n || start)
      pending_valid <= 1'b0;
    else if (read_move)
      pending_valid <= 1'b1;
    else if (repeated | send)
      pending_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (read_move) begin
      pending_a <= {own_now[9:4], stripe_id, own_now[3:0]};
      pending_b <= {east_now[9:4], east_id, east_now[3:0]};
    end
  end

  // pairs to the spine under credits
  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      history_valid <= 4'd0;
      credits <= 3'd0;
    end else if (start) begin
      sent <= 1'b0;
      history_valid <= 4'd0;
      credits <= 3'd4;
    end else begin
      sent <= send;
      if (send)
        history_valid <= {history_valid[2:0], 1'b1};
      if (send & ~pair_credit)
        credits <= credits - 3'd1;
      else if (pair_credit & ~send)
        credits <= credits + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      sent_a <= pending_a;
      sent_b <= pending_b;
      history_a[1] <= sent_a;
      history_b[1] <= sent_b;
      history_a[2] <= history_a[1];
      history_b[2] <= history_b[1];
      history_a[3] <= history_a[2];
      history_b[3] <= history_b[2];
    end
  end

  assign pair_valid = sent;
  assign pair_a = sent_a;
  assign pair_b = sent_b;

  // every east label is final once MERGE arrives, because the last sweep of a stripe changes nothing
  assign finish = closing & (~active | (~|dirty_all & ~read_valid & ~pending_valid));
  assign done = finished;

endmodule
