module stripe_merge (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  output wire         done,
  input  wire         east_active,
  input  wire [1:0]   stripe_id,

  input  wire [63:0]  link_e,
  input  wire [63:0]  link_se,
  input  wire [63:0]  link_ne,

  output wire         lab_req,
  output wire [5:0]   lab_row,
  input  wire         lab_gnt,
  input  wire [9:0]   lab_edge_label,

  output wire         seam_rq_valid,
  output wire [5:0]   seam_rq_row,
  input  wire         seam_rq_ready,
  input  wire         seam_rs_valid,
  input  wire [11:0]  seam_rs_label,

  output wire         pair_valid,
  output wire [11:0]  pair_a,
  output wire [11:0]  pair_b,
  input  wire         pair_credit
);

  // phase state
  reg  active;
  reg  finished;
  wire finish;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      active <= east_active;
      finished <= ~east_active;
    end else if (finish) begin
      active <= 1'b0;
      finished <= 1'b1;
    end
  end

  // next row with a seam link
  wire [63:0] link_any;
  wire [63:0] candidates;
  reg  [5:0]  found_row;
  wire        found;
  integer     i;

  assign link_any = link_e | link_se | link_ne;

  reg  [6:0]  scan_from;
  assign candidates = link_any & ({64{1'b1}} << scan_from);
  assign found = |candidates;

  always @(*) begin
    found_row = 6'd0;
    for (i = 63; i >= 0; i = i - 1)
      if (candidates[i])
        found_row = i[5:0];
  end

  // current row and its remaining links (bit 0 E', bit 1 SE', bit 2 NE')
  reg        current_valid;
  reg [5:0]  current_row;
  reg [2:0]  current_links;
  wire [2:0] remaining;
  wire       issue;
  wire       load;

  reg  [3:0] alloc_ptr;
  reg  [3:0] pop_ptr;
  wire       full;

  assign full = (alloc_ptr[2:0] == pop_ptr[2:0]) & (alloc_ptr[3] != pop_ptr[3]);
  assign seam_rq_valid = current_valid & ~full;
  assign issue = seam_rq_valid & seam_rq_ready;

  assign remaining = current_links & (current_links - 3'd1);
  assign load = active & (~current_valid | (issue & (remaining == 3'd0)));

  assign seam_rq_row = current_links[0] ? current_row :
                       current_links[1] ? current_row + 6'd1 :
                                          current_row - 6'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      scan_from <= 7'd0;
    end else if (start) begin
      current_valid <= 1'b0;
      scan_from <= 7'd0;
    end else if (load) begin
      current_valid <= found;
      scan_from <= found ? {1'b0, found_row} + 7'd1 : 7'd64;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      current_row <= found_row;
      current_links <= {link_ne[found_row], link_se[found_row], link_e[found_row]};
    end else if (issue) begin
      current_links <= remaining;
    end
  end

  // pair entries: own row at issue, east label on response, own label on read
  reg  [5:0]  entry_row [0:7];
  reg  [9:0]  entry_own [0:7];
  reg  [11:0] entry_east [0:7];
  reg  [3:0]  read_ptr;
  reg  [3:0]  own_ptr;
  reg  [3:0]  east_ptr;
  reg         read_pending;
  wire        read_issue;

  assign lab_req = active & (read_ptr != alloc_ptr);
  assign lab_row = entry_row[read_ptr[2:0]];
  assign read_issue = lab_req & lab_gnt;

  always @(posedge clk) begin
    if (issue)
      entry_row[alloc_ptr[2:0]] <= current_row;
  end

  always @(posedge clk) begin
    if (seam_rs_valid)
      entry_east[east_ptr[2:0]] <= seam_rs_label;
  end

  always @(posedge clk) begin
    if (read_pending)
      entry_own[own_ptr[2:0]] <= lab_edge_label;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 4'd0;
      read_ptr <= 4'd0;
      own_ptr <= 4'd0;
      east_ptr <= 4'd0;
      read_pending <= 1'b0;
    end else if (start) begin
      alloc_ptr <= 4'd0;
      read_ptr <= 4'd0;
      own_ptr <= 4'd0;
      east_ptr <= 4'd0;
      read_pending <= 1'b0;
    end else begin
      if (issue)
        alloc_ptr <= alloc_ptr + 4'd1;
      if (read_issue)
        read_ptr <= read_ptr + 4'd1;
      if (read_pending)
        own_ptr <= own_ptr + 4'd1;
      if (seam_rs_valid)
        east_ptr <= east_ptr + 4'd1;
      read_pending <= read_issue;
    end
  end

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

  wire       head_ready;
  wire       repeated;
  wire       send;
  wire       take;

  assign repeated = (history_valid[0] & (pending_a == sent_a) & (pending_b == sent_b))
                  | (history_valid[1] & (pending_a == history_a[1]) & (pending_b == history_b[1]))
                  | (history_valid[2] & (pending_a == history_a[2]) & (pending_b == history_b[2]))
                  | (history_valid[3] & (pending_a == history_a[3]) & (pending_b == history_b[3]));

  assign send = pending_valid & ~repeated & (credits != 3'd0);
  assign head_ready = (pop_ptr != own_ptr) & (pop_ptr != east_ptr);
  assign take = head_ready & (~pending_valid | repeated | send);

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_ptr <= 4'd0;
      pending_valid <= 1'b0;
    end else if (start) begin
      pop_ptr <= 4'd0;
      pending_valid <= 1'b0;
    end else begin
      if (take)
        pop_ptr <= pop_ptr + 4'd1;
      if (take)
        pending_valid <= 1'b1;
      else if (repeated | send)
        pending_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      pending_a <= {entry_own[pop_ptr[2:0]][9:4], stripe_id, entry_own[pop_ptr[2:0]][3:0]};
      pending_b <= entry_east[pop_ptr[2:0]];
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

  assign finish = active & ~current_valid & ~found & (alloc_ptr == pop_ptr) & ~pending_valid;
  assign done = finished;

endmodule
