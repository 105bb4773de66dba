module clu_eqtab (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        phase_pairs,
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
    reg [3:0]  query_pending;
    reg [47:0] query_label;
    reg [3:0]  answer_valid_port;
    reg [47:0] answer_root_port;
    wire [3:0] query_taken;

    always @(posedge clk) begin
        if (!rst_n)
            query_valid_port <= 4'd0;
        else
            query_valid_port <= spn_rq_valid;
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (spn_rq_valid[s])
                query_label_port[12*s +: 12] <= spn_rq_label[12*s +: 12];
            if (query_valid_port[s])
                query_label[12*s +: 12] <= query_label_port[12*s +: 12];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            query_pending <= 4'd0;
        else
            query_pending <= (query_pending & ~query_taken) | query_valid_port;
    end

    // walkers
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
    wire        walker_a_busy;
    wire        walker_b_busy;
    wire        walker_a_found;
    wire        walker_b_found;
    wire [11:0] walker_a_node;
    wire [11:0] walker_b_node;
    wire [127:0] walker_a_word;
    wire [127:0] walker_b_word;

    clu_table_walker u_walker_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (walker_a_start),
        .start_node   (walker_a_start_node),
        .finish       (walker_a_finish),
        .read_request (walker_a_request),
        .read_node    (walker_a_read_node),
        .read_grant   (walker_a_grant),
        .table0_rdata (table0_rdata),
        .table1_rdata (table1_rdata),
        .busy         (walker_a_busy),
        .found        (walker_a_found),
        .node         (walker_a_node),
        .word         (walker_a_word)
    );

    clu_table_walker u_walker_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (walker_b_start),
        .start_node   (walker_b_start_node),
        .finish       (walker_b_finish),
        .read_request (walker_b_request),
        .read_node    (walker_b_read_node),
        .read_grant   (walker_b_grant),
        .table0_rdata (table0_rdata),
        .table1_rdata (table1_rdata),
        .busy         (walker_b_busy),
        .found        (walker_b_found),
        .node         (walker_b_node),
        .word         (walker_b_word)
    );

    // union of one pair at a time: both roots, then parent[max] = min
    reg        union_busy;
    reg  [1:0] pair_turn;

    wire       union_roots   = union_busy & walker_a_found & walker_b_found;
    wire       union_write   = union_roots & (walker_a_node != walker_b_node);
    wire       a_is_larger   = walker_a_node > walker_b_node;
    wire [11:0] union_high   = a_is_larger ? walker_a_node : walker_b_node;
    wire [11:0] union_low    = a_is_larger ? walker_b_node : walker_a_node;
    wire [127:0] union_old   = a_is_larger ? walker_a_word : walker_b_word;

    reg [127:0] union_word;

    always @(*) begin
        union_word = union_old;
        union_word[16*union_high[2:0] +: 12] = union_low;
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

    wire union_start = phase_merge & pair_any & (~union_busy | union_roots);

    assign pair_pop = union_start ? (3'b001 << pair_pick) : 3'd0;

    wire [23:0] pair_head = pair_queue[4*pair_pick + pair_read_pointer[2*pair_pick +: 2]];

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            union_busy <= 1'b0;
        else if (union_start)
            union_busy <= 1'b1;
        else if (union_roots)
            union_busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            pair_turn <= 2'd0;
        else if (union_start)
            pair_turn <= (pair_pick == 2'd2) ? 2'd0 : pair_pick + 2'd1;
    end

    // root queries: walker a serves stripes 0 and 2, walker b stripes 1 and 3
    reg  [1:0] query_owner_a;
    reg  [1:0] query_owner_b;
    reg        query_turn_a;
    reg        query_turn_b;

    wire query_free_a = ~walker_a_busy | (~union_busy & walker_a_found);
    wire query_free_b = ~walker_b_busy | (~union_busy & walker_b_found);

    wire [1:0] query_next_a = (query_pending[2] && (query_turn_a || !query_pending[0])) ? 2'd2 : 2'd0;
    wire [1:0] query_next_b = (query_pending[3] && (query_turn_b || !query_pending[1])) ? 2'd3 : 2'd1;
    wire       query_start_a = phase_idfill & query_free_a & (query_pending[0] | query_pending[2]);
    wire       query_start_b = phase_idfill & query_free_b & (query_pending[1] | query_pending[3]);

    wire answer_a = ~union_busy & walker_a_found;
    wire answer_b = ~union_busy & walker_b_found;

    assign query_taken = (query_start_a ? (4'b0001 << query_next_a) : 4'd0) |
                         (query_start_b ? (4'b0001 << query_next_b) : 4'd0);

    always @(posedge clk) begin
        if (!rst_n || phase_clear) begin
            query_turn_a <= 1'b0;
            query_turn_b <= 1'b0;
        end else begin
            if (query_start_a)
                query_turn_a <= ~query_next_a[1];
            if (query_start_b)
                query_turn_b <= ~query_next_b[1];
        end
    end

    always @(posedge clk) begin
        if (query_start_a)
            query_owner_a <= query_next_a;
        if (query_start_b)
            query_owner_b <= query_next_b;
    end

    always @(posedge clk) begin
        if (!rst_n)
            answer_valid_port <= 4'd0;
        else
            answer_valid_port <= (answer_a ? (4'b0001 << query_owner_a) : 4'd0) |
                                 (answer_b ? (4'b0001 << query_owner_b) : 4'd0);
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (answer_a && query_owner_a == s[1:0])
                answer_root_port[12*s +: 12] <= walker_a_node;
            if (answer_b && query_owner_b == s[1:0])
                answer_root_port[12*s +: 12] <= walker_b_node;
        end
    end

    assign spn_rs_valid = answer_valid_port;
    assign spn_rs_root  = answer_root_port;

    assign walker_a_start      = union_start | query_start_a;
    assign walker_b_start      = union_start | query_start_b;
    assign walker_a_start_node = union_start ? pair_head[11:0] : query_label[12*query_next_a +: 12];
    assign walker_b_start_node = union_start ? pair_head[23:12] : query_label[12*query_next_b +: 12];
    assign walker_a_finish     = union_roots | answer_a;
    assign walker_b_finish     = union_roots | answer_b;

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

    // table ports, in priority order: ingest tags, init, union write, walker a, walker b, egress tags
    // Entry i is in table i[4], word {i[11:6], i[5], i[3]}, lane i[2:0], so table
    // word w (entries 8w to 8w+7) is in table w[1].
    wire tag_macro  = tag_word[1];
    wire a_macro    = walker_a_read_node[4];
    wire b_macro    = walker_b_read_node[4];
    wire read_macro = tag_read_word[1];

    wire [7:0] tag_address   = {tag_word[8:3], tag_word[2], tag_word[0]};
    wire [7:0] read_address  = {tag_read_word[8:3], tag_read_word[2], tag_read_word[0]};
    wire [7:0] union_address = {union_high[11:6], union_high[5], union_high[3]};
    wire [7:0] a_address     = {walker_a_read_node[11:6], walker_a_read_node[5], walker_a_read_node[3]};
    wire [7:0] b_address     = {walker_b_read_node[11:6], walker_b_read_node[5], walker_b_read_node[3]};

    wire [1:0] tag_use    = tag_valid ? (tag_macro ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] init_use   = {init_write1, init_write0};
    wire [1:0] union_use  = union_write ? (union_high[4] ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] a_want     = walker_a_request ? (a_macro ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] b_want     = walker_b_request ? (b_macro ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] read_want  = tag_read ? (read_macro ? 2'b10 : 2'b01) : 2'b00;

    wire [1:0] busy_write = tag_use | init_use | union_use;
    wire [1:0] a_use      = a_want & ~busy_write;
    wire [1:0] b_use      = b_want & ~busy_write & ~a_use;
    wire [1:0] read_use   = read_want & ~busy_write & ~a_use & ~b_use;

    assign walker_a_grant = |a_use;
    assign walker_b_grant = |b_use;
    assign tag_read_grant = |read_use;

    reg [1:0]   table_enable;
    reg [1:0]   table_write;
    reg [15:0]  table_address;
    reg [255:0] table_wdata;
    integer     m;

    always @(*) begin
        for (m = 0; m < 2; m = m + 1) begin
            table_enable[m]          = tag_use[m] | init_use[m] | union_use[m] | a_use[m] | b_use[m] | read_use[m];
            table_write[m]           = tag_use[m] | init_use[m] | union_use[m];
            table_address[8*m +: 8]  = read_address;
            table_wdata[128*m +: 128] = union_word;
            if (tag_use[m]) begin
                table_address[8*m +: 8]   = tag_address;
                table_wdata[128*m +: 128] = fresh_word(tag_word, tag_data);
            end else if (init_use[m]) begin
                table_address[8*m +: 8]   = init_address;
                table_wdata[128*m +: 128] = fresh_word(m[0] ? init_word1 : init_word0, 32'd0);
            end else if (union_use[m]) begin
                table_address[8*m +: 8]   = union_address;
            end else if (a_use[m]) begin
                table_address[8*m +: 8]   = a_address;
            end else if (b_use[m]) begin
                table_address[8*m +: 8]   = b_address;
            end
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

    assign idle = ~union_busy & ~|pair_valid_port & ~|pair_level;

endmodule
