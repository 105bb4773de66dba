module clu_egress (
    input  wire         clk,
    input  wire         port_clk,
    input  wire         rst_n,
    input  wire         port_rst_n,

    input  wire         phase_egress,
    input  wire         phase_clear,
    input  wire [15:0]  total_points,
    input  wire [9:0]   table_words,

    output wire         tag_read,
    output wire [8:0]   tag_read_word,
    input  wire         tag_read_grant,
    input  wire         tag_rvalid,
    input  wire [31:0]  tag_rdata,

    input  wire [3:0]   spn_id_valid,
    input  wire [11:0]  spn_id_count,
    input  wire [255:0] spn_id_data,
    output wire [11:0]  spn_id_credit,

    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,

    output wire         egress_done
);

    // ID registers beside each stripe
    reg [3:0]   id_valid_port;
    reg [11:0]  id_count_port;
    reg [255:0] id_data_port;
    integer     s;

    always @(posedge clk) begin
        if (!rst_n)
            id_valid_port <= 4'd0;
        else
            id_valid_port <= spn_id_valid;
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (spn_id_valid[s]) begin
                id_count_port[3*s +: 3]  <= spn_id_count[3*s +: 3];
                id_data_port[64*s +: 64] <= spn_id_data[64*s +: 64];
            end
        end
    end

    // per-stripe ID queues
    wire [255:0] queue_head;
    wire [23:0]  queue_level;
    wire [11:0]  pop_count;

    genvar q;

    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_queue
            clu_id_queue u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .clear      (phase_clear),
                .push_valid (id_valid_port[q]),
                .push_count (id_count_port[3*q +: 3]),
                .push_data  (id_data_port[64*q +: 64]),
                .pop_count  (pop_count[3*q +: 3]),
                .head_data  (queue_head[64*q +: 64]),
                .level      (queue_level[6*q +: 6])
            );
        end
    endgenerate

    // tag reads, two result beats per table word
    reg [9:0]  read_word;
    reg [1:0]  reads_in_flight;
    reg [2:0]  tag_fill;
    reg [31:0] tag_fifo [0:3];
    reg [1:0]  tag_write_pointer;
    reg [1:0]  tag_read_pointer;

    wire tag_pop;
    wire tag_space = ({1'b0, tag_fill} + {2'b00, reads_in_flight}) < 4'd4;

    assign tag_read      = phase_egress & (read_word < table_words) & tag_space;
    assign tag_read_word = read_word[8:0];

    wire tag_issued = tag_read & tag_read_grant;

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            read_word <= 10'd0;
        else if (tag_issued)
            read_word <= read_word + 10'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            reads_in_flight <= 2'd0;
        else if (tag_issued != tag_rvalid)
            reads_in_flight <= tag_issued ? reads_in_flight + 2'd1 : reads_in_flight - 2'd1;
    end

    always @(posedge clk) begin
        if (tag_rvalid)
            tag_fifo[tag_write_pointer] <= tag_rdata;
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear) begin
            tag_write_pointer <= 2'd0;
            tag_read_pointer  <= 2'd0;
            tag_fill          <= 3'd0;
        end else if (tag_rvalid || tag_pop) begin
            tag_write_pointer <= tag_write_pointer + {1'b0, tag_rvalid};
            tag_read_pointer  <= tag_read_pointer + {1'b0, tag_pop};
            tag_fill          <= tag_fill + {2'd0, tag_rvalid} - {2'd0, tag_pop};
        end
    end

    // beat decode
    wire [14:0] beat_total = total_points[15:2] + {14'd0, |total_points[1:0]};
    wire [12:0] table_points = (|total_points[15:12]) ? 13'd4096 : total_points[12:0];
    wire [10:0] tag_beats  = table_points[12:2] + {10'd0, |table_points[1:0]};

    reg  [14:0] load_beat;
    reg         decoded_valid;
    reg  [3:0]  decoded_has_id;
    reg  [7:0]  decoded_stripe;
    reg  [7:0]  decoded_rank;
    reg  [11:0] decoded_need;
    reg         decoded_last;

    wire fire;
    wire beat_uses_tags = load_beat < {4'd0, tag_beats};
    wire beat_pending   = phase_egress & (load_beat < beat_total);
    wire beat_ready     = beat_pending & (~beat_uses_tags | (tag_fill != 3'd0));
    wire decode_load    = beat_ready & (~decoded_valid | fire);

    wire [31:0] tag_head = tag_fifo[tag_read_pointer];
    wire [15:0] beat_tags = beat_uses_tags ? tag_head[16*load_beat[0] +: 16] : 16'd0;

    assign tag_pop = decode_load & beat_uses_tags & (load_beat[0] | (load_beat == beat_total - 15'd1));

    reg [3:0]  lane_has_id;
    reg [7:0]  lane_stripe;
    reg [7:0]  lane_rank;
    reg [11:0] stripe_need;
    integer    lane;
    integer    other;

    always @(*) begin
        stripe_need = 12'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_has_id[lane]        = beat_tags[4*lane + 3];
            lane_stripe[2*lane +: 2] = beat_tags[4*lane +: 2];
            lane_rank[2*lane +: 2]   = 2'd0;
            for (other = 0; other < lane; other = other + 1)
                if (beat_tags[4*other + 3] && beat_tags[4*other +: 2] == beat_tags[4*lane +: 2])
                    lane_rank[2*lane +: 2] = lane_rank[2*lane +: 2] + 2'd1;
            for (other = 0; other < 4; other = other + 1)
                if (beat_tags[4*lane + 3] && beat_tags[4*lane +: 2] == other[1:0])
                    stripe_need[3*other +: 3] = stripe_need[3*other +: 3] + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            load_beat <= 15'd0;
        else if (decode_load)
            load_beat <= load_beat + 15'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || phase_clear)
            decoded_valid <= 1'b0;
        else if (decode_load)
            decoded_valid <= 1'b1;
        else if (fire)
            decoded_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (decode_load) begin
            decoded_has_id <= lane_has_id;
            decoded_stripe <= lane_stripe;
            decoded_rank   <= lane_rank;
            decoded_need   <= stripe_need;
            decoded_last   <= load_beat == beat_total - 15'd1;
        end
    end

    // beat assembly
    reg [3:0] stripe_ready;
    integer   k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            stripe_ready[k] = {3'd0, decoded_need[3*k +: 3]} <= queue_level[6*k +: 6];
    end

    wire result_space;

    assign fire      = decoded_valid & (&stripe_ready) & result_space;
    assign pop_count = fire ? decoded_need : 12'd0;

    reg [63:0] beat_data;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            beat_data[16*k +: 16] = decoded_has_id[k] ?
                queue_head[16*{decoded_stripe[2*k +: 2], decoded_rank[2*k +: 2]} +: 16] : 16'hFFFF;
    end

    // credit registers beside each stripe
    reg [11:0] credit_port;

    always @(posedge clk) begin
        if (!rst_n)
            credit_port <= 12'd0;
        else if (fire || credit_port != 12'd0)
            credit_port <= pop_count;
    end

    assign spn_id_credit = credit_port;

    // result stream, two-entry buffer behind a registered handshake
    // The beat shown in a cycle is retired in the next cycle from taken, the
    // only flop that m_axis_tready drives. The buffer keeps the shown beat in
    // first and the one behind it in second, so the outputs need only taken
    // as a select, and the space check and egress_done see registers only.
    reg        taken;
    reg        first_valid;
    reg        first_last;
    reg [63:0] first_data;
    reg        second_valid;
    reg        second_last;
    reg [63:0] second_data;

    wire head_valid   = taken ? second_valid : first_valid;
    wire behind_valid = ~taken & second_valid;

    assign result_space = ~behind_valid;

    // the result port clears on the edge that first samples rst_n low, two
    // edges ahead of the core reset, so no beat of an abandoned tile is offered
    // after that edge. Its valid registers run on the free clock, since the
    // egress gate is forced open only one edge later and a closed gate would
    // hold a valid from any start state. Outside EGRESS and CLEAR the gate
    // is closed and these registers stay clear.
    always @(posedge port_clk) begin
        if (!rst_n || !port_rst_n || phase_clear) begin
            taken        <= 1'b0;
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            taken        <= m_axis_tready & m_axis_tvalid;
            first_valid  <= head_valid | fire;
            second_valid <= head_valid & (behind_valid | fire);
        end
    end

    wire first_load = taken | ~first_valid;
    wire first_from_second = (taken & second_valid) | ~fire;

    always @(posedge clk) begin
        if (first_load)
            first_data <= first_from_second ? second_data : beat_data;
    end

    always @(posedge clk) begin
        if (fire)
            second_data <= beat_data;
    end

    // tlast is a control output, so it has a reset value although tvalid qualifies it
    always @(posedge clk) begin
        if (!rst_n) begin
            first_last  <= 1'b0;
            second_last <= 1'b0;
        end else begin
            if (first_load)
                first_last <= first_from_second ? second_last : decoded_last;
            if (fire)
                second_last <= decoded_last;
        end
    end

    assign m_axis_tvalid = taken ? second_valid : first_valid;
    assign m_axis_tdata  = taken ? second_data : first_data;
    assign m_axis_tlast  = taken ? second_last : first_last;
    assign egress_done   = taken & first_last;

endmodule
