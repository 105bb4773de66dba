module clu_eqtab (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        phase_pairs,
    input  wire        phase_sweep,
    input  wire        phase_merge,
    input  wire        phase_idfill,
    input  wire        phase_clear,
    input  wire [9:0]  table_words,
    output wire        init_done,
    output wire        idle,

    input  wire        tag_valid,
    input  wire [8:0]  tag_word,
    input  wire [31:0] tag_data,

    input  wire [2:0]  spn_pair_valid,
    input  wire [35:0] spn_pair_a,
    input  wire [35:0] spn_pair_b,
    output wire [2:0]  spn_pair_credit,

    input  wire [3:0]  spn_rq_valid,
    input  wire [47:0] spn_rq_label,
    output wire [3:0]  spn_rs_valid,
    output wire [47:0] spn_rs_root,

    input  wire        tag_read,
    input  wire [8:0]  tag_read_word,
    output wire        tag_read_grant,
    output wire        tag_rvalid,
    output wire [31:0] tag_rdata
);

    // a word of self-parents with the given arrival tags
    function [127:0] fresh_word;
        input [8:0]  table_word;
        input [31:0] tags;
        integer      lane;
        begin
            for (lane = 0; lane < 8; lane = lane + 1)
                fresh_word[16*lane +: 16] = {tags[4*lane +: 4], table_word, lane[2:0]};
        end
    endfunction

    wire [127:0] table0_rdata;
    wire [127:0] table1_rdata;

    // pair registers beside stripes 0 to 2, and their queues
    reg [2:0]  pair_valid_port;
    reg [71:0] pair_port;
    reg [2:0]  pair_credit_port;

    integer s;

    always @(posedge clk) begin
        if (!rst_n)
            pair_valid_port <= 3'd0;
        else
            pair_valid_port <= spn_pair_valid;
    end

    always @(posedge clk) begin
        for (s = 0; s < 3; s = s + 1)
            if (spn_pair_valid[s])
                pair_port[24*s +: 24] <= {spn_pair_b[12*s +: 12], spn_pair_a[12*s +: 12]};
    end

    reg [23:0] pair_queue [0:11];
    reg [5:0]  pair_write_pointer;
    reg [5:0]  pair_read_pointer;
    reg [8:0]  pair_level;
    wire [2:0] pair_pop;

    genvar g;

    generate
        for (g = 0; g < 3; g = g + 1) begin : gen_pair_queue
            always @(posedge clk) begin
                if (pair_valid_port[g])
                    pair_queue[4*g + pair_write_pointer[2*g +: 2]] <= pair_port[24*g +: 24];
            end

            always @(posedge clk) begin
                if (!rst_n || phase_clear) begin
                    pair_write_pointer[2*g +: 2] <= 2'd0;
                    pair_read_pointer[2*g +: 2]  <= 2'd0;
                    pair_level[3*g +: 3]         <= 3'd0;
                end else if (pair_valid_port[g] || pair_pop[g]) begin
                    pair_write_pointer[2*g +: 2] <= pair_write_pointer[2*g +: 2] + {1'b0, pair_valid_port[g]};
                    pair_read_pointer[2*g +: 2]  <= pair_read_pointer[2*g +: 2] + {1'b0, pair_pop[g]};
                    pair_level[3*g +: 3]         <= pair_level[3*g +: 3] + {2'd0, pair_valid_port[g]} - {2'd0, pair_pop[g]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            pair_credit_port <= 3'd0;
        else
            pair_credit_port <= pair_pop;
    end

    assign spn_pair_credit = pair_credit_port;

    // root query registers beside each stripe
    reg [3:0]  query_valid_port;
    reg [47:0] query_label_port;
    reg [3:0]  answer_valid_port;
    reg [47:0] answer_root_port;

    always @(posedge clk) begin
        if (!rst_n)
            query_valid_port <= 4'd0;
        else
            query_valid_port <= spn_rq_valid;
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1)
            if (spn_rq_valid[s])
                query_label_port[12*s +: 12] <= spn_rq_label[12*s +: 12];
    end

    // union walkers
    // the walkers' held-word hits and words, made below with the held words
    reg         walker_a_hit;
    reg         walker_b_hit;
    reg         walker_a_hit_next;
    reg         walker_b_hit_next;
    reg [127:0] walker_a_held;
    reg [127:0] walker_b_held;
    wire        walker_a_start;
    wire        walker_b_start;
    wire [11:0] walker_a_start_node;
    wire [11:0] walker_b_start_node;
    wire        walker_a_finish;
    wire        walker_b_finish;
    wire        walker_a_request;
    wire        walker_b_request;
    wire [11:0] walker_a_read_node;
    wire [11:0] walker_b_read_node;
    wire        walker_a_grant;
    wire        walker_b_grant;
    wire        walker_a_found;
    wire        walker_b_found;
    wire        walker_a_known;
    wire        walker_b_known;
    wire        walker_a_fetch;
    wire        walker_b_fetch;
    wire        walker_a_word_valid;
    wire        walker_b_word_valid;
    wire [11:0] walker_a_node;
    wire [11:0] walker_b_node;
    wire [127:0] walker_a_word;
    wire [127:0] walker_b_word;
    wire        walker_a_has_word;
    wire        walker_b_has_word;
    wire [127:0] walker_a_start_word;
    wire [127:0] walker_b_start_word;

    clu_table_walker u_walker_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (walker_a_start),
        .start_node   (walker_a_start_node),
        .start_known  (walker_a_known),
        .start_has_word (walker_a_has_word),
        .start_word   (walker_a_start_word),
        .fetch        (walker_a_fetch),
        .finish       (walker_a_finish),
        .read_request (walker_a_request),
        .read_node    (walker_a_read_node),
        .read_grant   (walker_a_grant),
        .table0_rdata (table0_rdata),
        .table1_rdata (table1_rdata),
        .held_hit     (walker_a_hit),
        .held_word    (walker_a_held),
        .found        (walker_a_found),
        .word_valid   (walker_a_word_valid),
        .node         (walker_a_node),
        .word         (walker_a_word)
    );

    clu_table_walker u_walker_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (walker_b_start),
        .start_node   (walker_b_start_node),
        .start_known  (walker_b_known),
        .start_has_word (walker_b_has_word),
        .start_word   (walker_b_start_word),
        .fetch        (walker_b_fetch),
        .finish       (walker_b_finish),
        .read_request (walker_b_request),
        .read_node    (walker_b_read_node),
        .read_grant   (walker_b_grant),
        .table0_rdata (table0_rdata),
        .table1_rdata (table1_rdata),
        .held_hit     (walker_b_hit),
        .held_word    (walker_b_held),
        .found        (walker_b_found),
        .word_valid   (walker_b_word_valid),
        .node         (walker_b_node),
        .word         (walker_b_word)
    );

    // union of one pair at a time: both roots, then parent[max] = min
    reg        union_busy;
    reg  [1:0] pair_turn;
    reg  [1:0] union_seam;
    reg [11:0] union_label_a;
    reg [11:0] union_label_b;

    // the higher root's word is read first where its walker knew it without a read
    wire       union_roots   = union_busy & walker_a_found & walker_b_found;
    wire       a_is_larger   = walker_a_node > walker_b_node;
    wire       union_apart   = walker_a_node != walker_b_node;
    wire       high_word     = a_is_larger ? walker_a_word_valid : walker_b_word_valid;
    wire       union_done    = union_roots & (~union_apart | high_word);
    wire       union_write   = union_roots & union_apart & high_word;
    wire [11:0] union_high   = a_is_larger ? walker_a_node : walker_b_node;
    wire [11:0] union_low    = a_is_larger ? walker_b_node : walker_a_node;
    wire [127:0] union_old   = a_is_larger ? walker_a_word : walker_b_word;

    reg [127:0] union_word;
    integer     entry;

    // fixed selects, since one netlist reader writes a variable part-select
    // at a negative offset
    always @(*) begin
        union_word = union_old;
        for (entry = 0; entry < 8; entry = entry + 1)
            if (union_high[2:0] == entry[2:0])
                union_word[16*entry +: 12] = union_low;
    end

    wire [2:0] pair_ready;
    reg  [1:0] pair_pick;
    reg        pair_any;

    assign pair_ready[0] = pair_level[2:0] != 3'd0;
    assign pair_ready[1] = pair_level[5:3] != 3'd0;
    assign pair_ready[2] = pair_level[8:6] != 3'd0;

    // round robin from pair_turn
    integer   step;
    reg [2:0] candidate;

    always @(*) begin
        pair_pick = 2'd0;
        pair_any  = 1'b0;
        for (step = 2; step >= 0; step = step - 1) begin
            candidate = {1'b0, pair_turn} + step[2:0];
            if (candidate > 3'd2)
                candidate = candidate - 3'd3;
            if (pair_ready[candidate[1:0]]) begin
                pair_pick = candidate[1:0];
                pair_any  = 1'b1;
            end
        end
    end

    wire [23:0] pair_head = pair_queue[4*pair_pick + pair_read_pointer[2*pair_pick +: 2]];

    // roots of recent labels
    // Every entry holds the current root of its label, because each union
    // write moves the entries of the root that it makes a child. A pair taken
    // in the cycle of such a write takes the new root at once.
    reg [15:0] label_valid;
    reg [11:0] label_name [0:15];
    reg [11:0] label_root [0:15];
    reg [3:0]  label_pointer;

    reg        hit_a;
    reg        hit_b;
    reg [11:0] root_a;
    reg [11:0] root_b;
    integer    e;

    always @(*) begin
        hit_a  = 1'b0;
        hit_b  = 1'b0;
        root_a = pair_head[11:0];
        root_b = pair_head[23:12];
        for (e = 0; e < 16; e = e + 1) begin
            if (label_valid[e] && label_name[e] == pair_head[11:0]) begin
                hit_a  = 1'b1;
                root_a = label_root[e];
            end
            if (label_valid[e] && label_name[e] == pair_head[23:12]) begin
                hit_b  = 1'b1;
                root_b = label_root[e];
            end
        end
    end

    wire [11:0] pick_root_a = (union_write && root_a == union_high) ? union_low : root_a;
    wire [11:0] pick_root_b = (union_write && root_b == union_high) ? union_low : root_b;

    // words of recent roots
    // An entry follows every union write to its word, so a known root whose
    // word is kept needs no read, even as the higher root of its union.
    reg [3:0]   kept_valid;
    reg [8:0]   kept_word_index [0:3];
    reg [127:0] kept_word [0:3];
    reg [1:0]   kept_pointer;
    integer     k;

    // next pair, taken from its queue while the union before it runs
    reg         next_valid;
    reg         next_known_a;
    reg         next_known_b;
    reg [1:0]   next_seam;
    reg [11:0]  next_label_a;
    reg [11:0]  next_label_b;
    reg [11:0]  next_node_a;
    reg [11:0]  next_node_b;

    wire union_start = next_valid & (~union_busy | union_done);
    wire next_load   = (phase_sweep | phase_merge) & pair_any & (~next_valid | union_start);

    assign pair_pop = next_load ? (3'b001 << pair_pick) : 3'd0;

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            next_valid <= 1'b0;
        else if (next_load)
            next_valid <= 1'b1;
        else if (union_start)
            next_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (next_load) begin
            next_seam    <= pair_pick;
            next_label_a <= pair_head[11:0];
            next_label_b <= pair_head[23:12];
            next_node_a  <= pick_root_a;
            next_node_b  <= pick_root_b;
            next_known_a <= hit_a;
            next_known_b <= hit_b;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            union_busy <= 1'b0;
        else if (union_start)
            union_busy <= 1'b1;
        else if (union_done)
            union_busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (union_start) begin
            union_seam    <= next_seam;
            union_label_a <= next_label_a;
            union_label_b <= next_label_b;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            pair_turn <= 2'd0;
        else if (next_load)
            pair_turn <= (pair_pick == 2'd2) ? 2'd0 : pair_pick + 2'd1;
    end

    // both labels of a finished union take its root
    reg present_a;
    reg present_b;

    always @(*) begin
        present_a = 1'b0;
        present_b = 1'b0;
        for (e = 0; e < 16; e = e + 1) begin
            if (label_valid[e] && label_name[e] == union_label_a)
                present_a = 1'b1;
            if (label_valid[e] && label_name[e] == union_label_b)
                present_b = 1'b1;
        end
    end

    wire       insert_a     = union_done & ~present_a;
    wire       insert_b     = union_done & ~present_b & (union_label_b != union_label_a);
    wire [3:0] slot_a       = label_pointer;
    wire [3:0] slot_b       = label_pointer + {3'd0, insert_a};
    wire       table_active = phase_sweep | phase_merge;

    always @(posedge clk) begin
        if (!rst_n || !table_active) begin
            label_valid   <= 16'd0;
            label_pointer <= 4'd0;
        end else begin
            for (e = 0; e < 16; e = e + 1) begin
                if (union_done && label_valid[e] && (label_name[e] == union_label_a || label_name[e] == union_label_b))
                    label_root[e] <= union_low;
                else if (union_write && label_root[e] == union_high)
                    label_root[e] <= union_low;
            end
            if (insert_a) begin
                label_valid[slot_a] <= 1'b1;
                label_name[slot_a]  <= union_label_a;
                label_root[slot_a]  <= union_low;
            end
            if (insert_b) begin
                label_valid[slot_b] <= 1'b1;
                label_name[slot_b]  <= union_label_b;
                label_root[slot_b]  <= union_low;
            end
            label_pointer <= label_pointer + {3'd0, insert_a} + {3'd0, insert_b};
        end
    end

    // the lower root's word after the union, where a walker holds it
    wire         low_has_word = a_is_larger ? walker_b_word_valid : walker_a_word_valid;
    wire [127:0] low_word_old = a_is_larger ? walker_b_word : walker_a_word;
    wire         low_shared   = union_write & (union_high[11:3] == union_low[11:3]);
    wire [127:0] low_word     = low_shared ? union_word : low_word_old;

    reg       kept_match;
    reg [1:0] kept_match_slot;

    always @(*) begin
        kept_match      = 1'b0;
        kept_match_slot = 2'd0;
        for (k = 0; k < 4; k = k + 1)
            if (kept_valid[k] && kept_word_index[k] == union_low[11:3]) begin
                kept_match      = 1'b1;
                kept_match_slot = k[1:0];
            end
    end

    wire       kept_insert = union_done & low_has_word;
    wire [1:0] kept_slot   = kept_match ? kept_match_slot : kept_pointer;

    always @(posedge clk) begin
        if (!rst_n || !table_active) begin
            kept_valid   <= 4'd0;
            kept_pointer <= 2'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1)
                if (union_write && kept_valid[k] && kept_word_index[k] == union_high[11:3])
                    kept_word[k] <= union_word;
            if (kept_insert) begin
                kept_valid[kept_slot]      <= 1'b1;
                kept_word_index[kept_slot] <= union_low[11:3];
                kept_word[kept_slot]       <= low_word;
                if (!kept_match)
                    kept_pointer <= kept_pointer + 2'd1;
            end
        end
    end

    // kept words of the next pair's known roots, looked up as the union starts
    reg         kept_a;
    reg         kept_b;
    reg [127:0] kept_word_a;
    reg [127:0] kept_word_b;

    always @(*) begin
        kept_a      = 1'b0;
        kept_b      = 1'b0;
        kept_word_a = kept_word[0];
        kept_word_b = kept_word[0];
        for (k = 0; k < 4; k = k + 1) begin
            if (kept_valid[k] && kept_word_index[k] == next_node_a[11:3]) begin
                kept_a      = 1'b1;
                kept_word_a = kept_word[k];
            end
            if (kept_valid[k] && kept_word_index[k] == next_node_b[11:3]) begin
                kept_b      = 1'b1;
                kept_word_b = kept_word[k];
            end
        end
    end

    // A root that the union finishing in the same cycle makes a child is walked
    // from as a start, and a kept word of the macro word being written is dropped.
    wire root_moved_a = union_write & (next_node_a == union_high);
    wire root_moved_b = union_write & (next_node_b == union_high);
    wire word_moved_a = union_write & (next_node_a[11:3] == union_high[11:3]);
    wire word_moved_b = union_write & (next_node_b[11:3] == union_high[11:3]);

    assign walker_a_start      = union_start;
    assign walker_b_start      = union_start;
    assign walker_a_start_node = next_node_a;
    assign walker_b_start_node = next_node_b;
    assign walker_a_known      = next_known_a & ~root_moved_a;
    assign walker_b_known      = next_known_b & ~root_moved_b;
    assign walker_a_has_word   = next_known_a & kept_a & ~word_moved_a;
    assign walker_b_has_word   = next_known_b & kept_b & ~word_moved_b;
    assign walker_a_start_word = kept_word_a;
    assign walker_b_start_word = kept_word_b;
    assign walker_a_fetch      = union_roots & union_apart & a_is_larger & ~walker_a_word_valid;
    assign walker_b_fetch      = union_roots & union_apart & ~a_is_larger & ~walker_b_word_valid;
    assign walker_a_finish     = union_done;
    assign walker_b_finish     = union_done;

    // root queries: a queue and a walker for each stripe
    // The table does not change in IDFILL, so every root a walker has found
    // ends a later walk that reaches it.
    wire [3:0]  query_answer;
    wire [3:0]  query_request;
    wire [47:0] query_read_node;
    wire [3:0]  query_grant;
    wire [47:0] query_root;
    wire [23:0] query_entry;

    genvar q;

    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_query
            reg [11:0] queue_label [0:3];
            reg [2:0]  queue_write;
            reg [2:0]  queue_read;
            reg        busy;
            reg        pending;
            reg        have;
            reg [11:0] node;
            reg [11:0] parent;
            reg [11:0] root_recent;
            reg [11:0] root_older;
            reg [1:0]  root_known;

            // the entry is taken from the macro in the cycle it returns
            wire        queued     = queue_write != queue_read;
            wire [11:0] head       = queue_label[queue_read[1:0]];
            wire [11:0] parent_now = pending ? (node[4] ? query_entry[23:12] : query_entry[11:0]) : parent;
            wire        have_now   = have | pending;
            wire        is_root    = have_now & ((parent_now == node)
                                               | (root_known[0] & (parent_now == root_recent))
                                               | (root_known[1] & (parent_now == root_older)));
            wire        finish     = busy & is_root;
            wire        start      = phase_idfill & queued & (~busy | finish);
            wire        climb      = busy & have_now & ~is_root;
            wire [11:0] next_node  = start ? head : parent_now;
            wire        read_taken = query_request[q] & query_grant[q];

            assign query_answer[q]             = finish;
            assign query_request[q]            = start | climb | (busy & ~pending & ~have);
            assign query_read_node[12*q +: 12] = (start | climb) ? next_node : node;
            assign query_root[12*q +: 12]      = parent_now;

            always @(posedge clk) begin
                if (query_valid_port[q])
                    queue_label[queue_write[1:0]] <= query_label_port[12*q +: 12];
            end

            always @(posedge clk) begin
                if (!rst_n || phase_clear) begin
                    queue_write <= 3'd0;
                    queue_read  <= 3'd0;
                end else begin
                    if (query_valid_port[q])
                        queue_write <= queue_write + 3'd1;
                    if (start)
                        queue_read <= queue_read + 3'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || phase_clear) begin
                    busy    <= 1'b0;
                    pending <= 1'b0;
                    have    <= 1'b0;
                end else begin
                    busy    <= start | (busy & ~finish);
                    pending <= read_taken;
                    have    <= pending & ~start & ~climb;
                end
            end

            always @(posedge clk) begin
                if (start | climb)
                    node <= next_node;
            end

            always @(posedge clk) begin
                if (pending)
                    parent <= node[4] ? query_entry[23:12] : query_entry[11:0];
            end

            always @(posedge clk) begin
                if (!rst_n || phase_clear)
                    root_known <= 2'd0;
                else if (finish && !(root_known[0] && parent_now == root_recent))
                    root_known <= {root_known[0], 1'b1};
            end

            always @(posedge clk) begin
                if (finish && !(root_known[0] && parent_now == root_recent)) begin
                    root_recent <= parent_now;
                    root_older  <= root_recent;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            answer_valid_port <= 4'd0;
        else
            answer_valid_port <= query_answer;
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1)
            if (query_answer[s])
                answer_root_port[12*s +: 12] <= query_root[12*s +: 12];
    end

    assign spn_rs_valid = answer_valid_port;
    assign spn_rs_root  = answer_root_port;

    // table init: words that ingest did not write get self-parents and no tag
    reg        init_active;
    reg        init_done_q;
    reg        pairs_seen;
    reg [7:0]  init_address;

    wire [8:0] init_word0 = {init_address[7:2], init_address[1], 1'b0, init_address[0]};
    wire [8:0] init_word1 = {init_address[7:2], init_address[1], 1'b1, init_address[0]};
    wire       init_write0 = init_active & ({1'b0, init_word0} >= table_words);
    wire       init_write1 = init_active & ({1'b0, init_word1} >= table_words);

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            pairs_seen <= 1'b0;
        else if (phase_pairs)
            pairs_seen <= 1'b1;
    end

    wire init_begin = phase_pairs & ~pairs_seen;

    always @(posedge clk) begin
        if (!rst_n || phase_clear) begin
            init_active <= 1'b0;
            init_done_q <= 1'b0;
        end else if (init_begin) begin
            init_active <= ~table_words[9];
            init_done_q <= table_words[9];
        end else if (init_active && init_address == 8'hFF) begin
            init_active <= 1'b0;
            init_done_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (init_begin)
            init_address <= {table_words[8:3], table_words[2], 1'b0};
        else if (init_active)
            init_address <= init_address + 8'd1;
    end

    assign init_done = init_done_q;

    // union writes wait in three words a macro
    // A union write goes to the buffer of its macro and reaches the macro in a
    // cycle when no walker reads it, or ahead of the walkers once the buffer is
    // full. Walker reads take a held word in place of the macro's, so no union
    // waits for the write before it. The buffer is empty whenever the unit is idle.
    reg [5:0]   held_valid;
    reg [8:0]   held_index [0:5];
    reg [127:0] held_word [0:5];

    wire       held_macro = union_high[4];
    wire [8:0] held_new   = union_high[11:3];
    wire [1:0] held_full  = {&held_valid[5:3], &held_valid[2:0]};
    wire [1:0] held_any   = {|held_valid[5:3], |held_valid[2:0]};

    // table ports, in priority order: ingest tags, init, a full union buffer,
    // walker a, walker b, union buffer, query walkers 0 to 3, egress tags
    // Entry i is in table i[4], word {i[11:6], i[5], i[3]}, lane i[2:0], so table
    // word w (entries 8w to 8w+7) is in table w[1].
    wire tag_macro  = tag_word[1];
    wire a_macro    = walker_a_read_node[4];
    wire b_macro    = walker_b_read_node[4];
    wire read_macro = tag_read_word[1];

    wire [7:0] tag_address   = {tag_word[8:3], tag_word[2], tag_word[0]};
    wire [7:0] read_address  = {tag_read_word[8:3], tag_read_word[2], tag_read_word[0]};
    wire [7:0] a_address     = {walker_a_read_node[11:6], walker_a_read_node[5], walker_a_read_node[3]};
    wire [7:0] b_address     = {walker_b_read_node[11:6], walker_b_read_node[5], walker_b_read_node[3]};

    wire [1:0] tag_use    = tag_valid ? (tag_macro ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] init_use   = {init_write1, init_write0};
    wire [1:0] a_want     = walker_a_request ? (a_macro ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] b_want     = walker_b_request ? (b_macro ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] read_want  = tag_read ? (read_macro ? 2'b10 : 2'b01) : 2'b00;

    wire [1:0] busy_write = tag_use | init_use | held_full;
    wire [1:0] a_use      = a_want & ~busy_write;
    wire [1:0] b_use      = b_want & ~busy_write & ~a_use;
    wire [1:0] drain_use  = held_full | (held_any & ~busy_write & ~a_use & ~b_use);

    // oldest-numbered held word of each macro goes first
    reg  [5:0]   drained;
    reg  [5:0]   held_match;
    reg  [5:0]   held_load;
    reg  [5:0]   held_free;
    reg  [15:0]  drain_address;
    reg  [255:0] drain_word;
    reg          placed;
    integer      h;
    integer      n;

    always @(*) begin
        drained       = 6'd0;
        drain_address = 16'd0;
        drain_word    = 256'd0;
        for (h = 0; h < 2; h = h + 1) begin
            placed = 1'b0;
            for (n = 3*h; n < 3*h + 3; n = n + 1)
                if (held_valid[n] && !placed) begin
                    placed                    = 1'b1;
                    drained[n]                = drain_use[h];
                    drain_address[8*h +: 8]   = {held_index[n][8:3], held_index[n][2], held_index[n][0]};
                    drain_word[128*h +: 128]  = held_word[n];
                end
        end
        for (h = 0; h < 6; h = h + 1)
            held_match[h] = union_write & held_valid[h] & (held_index[h] == held_new);
        held_free = ~held_valid | drained;
        held_load = 6'd0;
        placed    = |held_match | ~union_write;
        for (h = 0; h < 6; h = h + 1)
            if (!placed && held_free[h] && (h >= 3) == held_macro) begin
                placed       = 1'b1;
                held_load[h] = 1'b1;
            end
    end

    always @(posedge clk) begin
        if (!rst_n)
            held_valid <= 6'd0;
        else
            held_valid <= (held_valid & ~drained) | held_match | held_load;
    end

    always @(posedge clk) begin
        for (h = 0; h < 6; h = h + 1)
            if (held_match[h] || held_load[h]) begin
                held_index[h] <= held_new;
                held_word[h]  <= union_word;
            end
    end

    // held words that the walkers' reads return in place of the macro's
    // A hit is decided in the cycle of the read, from the held words and the
    // union write of that cycle. A held word of the macro being read is not
    // drained in that cycle, so the hit still stands when the word returns.

    always @(*) begin
        walker_a_hit_next = union_write & (held_new == walker_a_read_node[11:3]);
        walker_b_hit_next = union_write & (held_new == walker_b_read_node[11:3]);
        walker_a_held     = held_word[0];
        walker_b_held     = held_word[0];
        for (h = 0; h < 6; h = h + 1) begin
            if (held_valid[h] && held_index[h] == walker_a_read_node[11:3])
                walker_a_hit_next = 1'b1;
            if (held_valid[h] && held_index[h] == walker_b_read_node[11:3])
                walker_b_hit_next = 1'b1;
            if (held_valid[h] && held_index[h] == walker_a_node[11:3])
                walker_a_held = held_word[h];
            if (held_valid[h] && held_index[h] == walker_b_node[11:3])
                walker_b_held = held_word[h];
        end
    end

    always @(posedge clk) begin
        walker_a_hit <= walker_a_hit_next;
        walker_b_hit <= walker_b_hit_next;
    end

    reg [1:0] query_taken;
    reg [7:0] query_use;
    reg [3:0] query_grant_bits;
    reg [1:0] query_want;
    reg [5:0] query_lane_next;
    integer   r;

    always @(*) begin
        query_taken = busy_write | a_use | b_use | held_any;
        query_lane_next = 6'd0;
        for (r = 0; r < 4; r = r + 1) begin
            query_want = query_request[r] ? (query_read_node[12*r+4] ? 2'b10 : 2'b01) : 2'b00;
            query_use[2*r +: 2] = query_want & ~query_taken;
            query_grant_bits[r] = |(query_want & ~query_taken);
            query_taken = query_taken | query_use[2*r +: 2];
            if (query_use[2*r])
                query_lane_next[2:0] = query_read_node[12*r +: 3];
            if (query_use[2*r+1])
                query_lane_next[5:3] = query_read_node[12*r +: 3];
        end
    end

    assign query_grant = query_grant_bits;

    // entry of each table's last query read, taken by the walker that made it
    reg [5:0] query_lane;

    always @(posedge clk) begin
        if (|query_use)
            query_lane <= query_lane_next;
    end

    assign query_entry = {table1_rdata[16*query_lane[5:3] +: 12], table0_rdata[16*query_lane[2:0] +: 12]};

    wire [1:0] read_use   = read_want & ~query_taken;

    assign walker_a_grant = |a_use;
    assign walker_b_grant = |b_use;
    assign tag_read_grant = |read_use;

    // the walkers' grants select last, so their late requests pass one mux
    reg [1:0]   table_enable;
    reg [1:0]   table_write;
    reg [15:0]  table_address;
    reg [255:0] table_wdata;
    reg [7:0]   other_address;
    integer     m;

    always @(*) begin
        for (m = 0; m < 2; m = m + 1) begin
            table_enable[m] = tag_use[m] | init_use[m] | held_any[m] | a_use[m] | b_use[m]
                            | query_use[m] | query_use[2+m] | query_use[4+m] | query_use[6+m] | read_use[m];
            table_write[m]  = tag_use[m] | init_use[m] | drain_use[m];

            other_address = read_address;
            for (r = 0; r < 4; r = r + 1)
                if (query_use[2*r+m])
                    other_address = {query_read_node[12*r+6 +: 6], query_read_node[12*r+5], query_read_node[12*r+3]};
            if (held_any[m])
                other_address = drain_address[8*m +: 8];
            if (init_use[m])
                other_address = init_address;
            if (tag_use[m])
                other_address = tag_address;

            if (a_use[m])
                table_address[8*m +: 8] = a_address;
            else if (b_use[m])
                table_address[8*m +: 8] = b_address;
            else
                table_address[8*m +: 8] = other_address;

            if (tag_use[m])
                table_wdata[128*m +: 128] = fresh_word(tag_word, tag_data);
            else if (init_use[m])
                table_wdata[128*m +: 128] = fresh_word(m[0] ? init_word1 : init_word0, 32'd0);
            else
                table_wdata[128*m +: 128] = drain_word[128*m +: 128];
        end
    end

    sram_256x128 u_table0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (table_enable[0]),
        .we      (table_write[0]),
        .addr    (table_address[7:0]),
        .wdata   (table_wdata[127:0]),
        .rdata   (table0_rdata)
    );

    sram_256x128 u_table1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (table_enable[1]),
        .we      (table_write[1]),
        .addr    (table_address[15:8]),
        .wdata   (table_wdata[255:128]),
        .rdata   (table1_rdata)
    );

    // tag read data for egress
    reg        read_pending;
    reg        read_pending_macro;
    reg        tag_rvalid_q;
    reg [31:0] tag_rdata_q;
    integer    lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            tag_rvalid_q <= 1'b0;
        end else begin
            read_pending <= tag_read_grant;
            tag_rvalid_q <= read_pending;
        end
    end

    always @(posedge clk) begin
        if (tag_read_grant)
            read_pending_macro <= read_macro;
    end

    always @(posedge clk) begin
        if (read_pending)
            for (lane = 0; lane < 8; lane = lane + 1)
                tag_rdata_q[4*lane +: 4] <= read_pending_macro ? table1_rdata[16*lane + 12 +: 4] : table0_rdata[16*lane + 12 +: 4];
    end

    assign tag_rvalid = tag_rvalid_q;
    assign tag_rdata  = tag_rdata_q;

    assign idle = ~union_busy & ~next_valid & ~|pair_valid_port & ~|pair_level & ~|held_valid;

endmodule
