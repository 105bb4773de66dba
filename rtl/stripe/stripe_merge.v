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

  // a link to the east row asked for last takes that answer again
  reg        asked_valid;
  reg  [5:0] asked_row;
  wire       repeat_row;
  wire       request;
  wire       copy;

  assign full = (alloc_ptr[2:0] == pop_ptr[2:0]) & (alloc_ptr[3] != pop_ptr[3]);
  assign repeat_row = asked_valid & (seam_rq_row == asked_row);
  assign seam_rq_valid = current_valid & ~full & ~repeat_row;
  assign request = seam_rq_valid & seam_rq_ready;
  assign copy = current_valid & ~full & repeat_row;
  assign issue = request | copy;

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
    if (!rst_n || start)
      asked_valid <= 1'b0;
    else if (request)
      asked_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (request)
      asked_row <= seam_rq_row;
  end

  always @(posedge clk) begin
    if (load) begin
      current_row <= found_row;
      current_links <= {link_ne[found_row], link_se[found_row], link_e[found_row]};
    end else if (issue) begin
      current_links <= remaining;
    end
  end

  // pair entries: own row and copy mark at issue, own label on read
  // East labels queue apart in answer order, since a copy entry has no answer.
  // An entry of the own row read last takes that label without a read.
  reg  [5:0]  entry_row [0:7];
  reg  [9:0]  entry_own [0:7];
  reg  [7:0]  entry_copy;
  reg  [11:0] east_label [0:7];
  reg  [3:0]  read_ptr;
  reg  [3:0]  own_ptr;
  reg  [3:0]  east_ptr;
  reg  [3:0]  east_used;
  reg         read_pending;
  reg         reuse_pending;
  reg         read_valid;
  reg  [5:0]  read_row;
  reg  [9:0]  own_last;
  reg  [11:0] east_last;
  wire        reading;
  wire        reuse;
  wire        read_issue;

  assign reading = active & (read_ptr != alloc_ptr);
  assign lab_row = entry_row[read_ptr[2:0]];
  assign reuse = reading & read_valid & (lab_row == read_row);
  assign lab_req = reading & ~reuse;
  assign read_issue = lab_req & lab_gnt;

  always @(posedge clk) begin
    if (issue) begin
      entry_row[alloc_ptr[2:0]] <= current_row;
      entry_copy[alloc_ptr[2:0]] <= copy;
    end
  end

  always @(posedge clk) begin
    if (seam_rs_valid)
      east_label[east_ptr[2:0]] <= seam_rs_label;
  end

  always @(posedge clk) begin
    if (read_pending)
      entry_own[own_ptr[2:0]] <= lab_edge_label;
    else if (reuse_pending)
      entry_own[own_ptr[2:0]] <= own_last;
  end

  always @(posedge clk) begin
    if (read_pending)
      own_last <= lab_edge_label;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      read_valid <= 1'b0;
    else if (read_issue)
      read_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (read_issue)
      read_row <= lab_row;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 4'd0;
      read_ptr <= 4'd0;
      own_ptr <= 4'd0;
      east_ptr <= 4'd0;
      read_pending <= 1'b0;
      reuse_pending <= 1'b0;
    end else if (start) begin
      alloc_ptr <= 4'd0;
      read_ptr <= 4'd0;
      own_ptr <= 4'd0;
      east_ptr <= 4'd0;
      read_pending <= 1'b0;
      reuse_pending <= 1'b0;
    end else begin
      if (issue)
        alloc_ptr <= alloc_ptr + 4'd1;
      if (read_issue || reuse)
        read_ptr <= read_ptr + 4'd1;
      if (read_pending || reuse_pending)
        own_ptr <= own_ptr + 4'd1;
      if (seam_rs_valid)
        east_ptr <= east_ptr + 4'd1;
      read_pending <= read_issue;
      reuse_pending <= reuse;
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
  wire head_copy = entry_copy[pop_ptr[2:0]];
  assign head_ready = (pop_ptr != own_ptr) & (head_copy | (east_used != east_ptr));
  assign take = head_ready & (~pending_valid | repeated | send);

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_ptr <= 4'd0;
      east_used <= 4'd0;
      pending_valid <= 1'b0;
    end else if (start) begin
      pop_ptr <= 4'd0;
      east_used <= 4'd0;
      pending_valid <= 1'b0;
    end else begin
      if (take)
        pop_ptr <= pop_ptr + 4'd1;
      if (take && !head_copy)
        east_used <= east_used + 4'd1;
      if (take)
        pending_valid <= 1'b1;
      else if (repeated | send)
        pending_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      pending_a <= {entry_own[pop_ptr[2:0]][9:4], stripe_id, entry_own[pop_ptr[2:0]][3:0]};
      pending_b <= head_copy ? east_last : east_label[east_used[2:0]];
    end
  end

  always @(posedge clk) begin
    if (take && !head_copy)
      east_last <= east_label[east_used[2:0]];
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
