module clu_ingress (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         port_rst_n,

    input  wire         phase_idle,
    input  wire         phase_clear,
    input  wire         ready_allow,

    input  wire [63:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,

    input  wire [3:0]   cell_shift,
    input  wire [15:0]  origin_x,
    input  wire [15:0]  origin_y,
    input  wire [31:0]  thresh_sq,

    output wire         tile_start,
    output wire         ingest_done,
    output wire [3:0]   stripe_active,
    output wire [15:0]  total_points,
    output wire [9:0]   table_words,
    output wire [15:0]  dropped_count,
    output wire [15:0]  unbinned_count,

    output wire         tag_valid,
    output wire [8:0]   tag_word,
    output wire [31:0]  tag_data,

    output wire [3:0]   spn_pt_valid,
    output wire [39:0]  spn_pt_cell,
    output wire [63:0]  spn_pt_x,
    output wire [63:0]  spn_pt_y,
    output wire [63:0]  spn_pt_z,
    output wire [127:0] spn_thresh_sq
);

    // stream port
    // tready drops on the first edge that samples rst_n low, two edges ahead of
    // the core reset. A beat taken at that edge belongs to the abandoned tile and
    // is discarded. Gating tready with the rst_n pin instead would leave a
    // pin-to-pin path of 112 ps between the 550 ps budgets.
    // Only ready_q decides on the port's valid and last, so that tready falls
    // in the cycle after tlast, and every other use waits for the input
    // register. Its next value is written out in full so that synthesis infers
    // no clock gate with the port in its enable.
    reg ready_q;

    assign s_axis_tready = ready_q;

    always @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= ready_q ? ~(s_axis_tvalid & s_axis_tlast) : ready_allow;
    end

    // input register
    reg        input_valid;
    reg        input_last;
    reg [47:0] input_point;
    reg        ready_seen;

    always @(posedge clk) begin
        input_valid <= s_axis_tvalid;
        input_last  <= s_axis_tlast;
        input_point <= s_axis_tdata[47:0];
    end

    always @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            ready_seen <= 1'b0;
        else
            ready_seen <= ready_q;
    end

    wire accept = input_valid & ready_seen;

    assign tile_start = accept & phase_idle;

    reg        beat_valid;
    reg [47:0] beat_point;
    reg        beat_last;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= accept;
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_point <= input_point;
            beat_last  <= input_last;
        end
    end

    // config as it stood before the last edge
    // tile_start comes one edge after the first beat's handshake, so the
    // shadows copy these, and a write completing at the handshake edge still
    // goes to the next tile.
    reg [3:0]  shift_idle;
    reg [15:0] origin_x_idle;
    reg [15:0] origin_y_idle;
    reg [31:0] thresh_idle;

    always @(posedge clk) begin
        if (phase_idle) begin
            shift_idle    <= cell_shift;
            origin_x_idle <= origin_x;
            origin_y_idle <= origin_y;
            thresh_idle   <= thresh_sq;
        end
    end

    // config shadow
    reg [3:0]  shift_shadow;
    reg [15:0] origin_x_shadow;
    reg [15:0] origin_y_shadow;

    always @(posedge clk) begin
        if (tile_start) begin
            shift_shadow    <= shift_idle;
            origin_x_shadow <= origin_x_idle;
            origin_y_shadow <= origin_y_idle;
        end
    end

    // threshold registers beside each stripe
    reg [31:0] thresh_port [0:3];
    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_thresh
            always @(posedge clk) begin
                if (tile_start)
                    thresh_port[s] <= thresh_idle;
            end

            assign spn_thresh_sq[32*s +: 32] = thresh_port[s];
        end
    endgenerate

    // offset stage
    reg        offset_valid;
    reg        offset_last;
    reg [47:0] offset_point;
    reg [16:0] offset_dx;
    reg [16:0] offset_dy;

    always @(posedge gclk) begin
        if (!rst_n)
            offset_valid <= 1'b0;
        else
            offset_valid <= beat_valid;
    end

    always @(posedge gclk) begin
        if (beat_valid) begin
            offset_last  <= beat_last;
            offset_point <= beat_point;
            offset_dx    <= {beat_point[15], beat_point[15:0]} - {origin_x_shadow[15], origin_x_shadow};
            offset_dy    <= {beat_point[31], beat_point[31:16]} - {origin_y_shadow[15], origin_y_shadow};
        end
    end

    // cell stage
    wire [16:0] shifted_dx = offset_dx >> shift_shadow;
    wire [16:0] shifted_dy = offset_dy >> shift_shadow;
    wire        in_grid    = ~offset_dx[16] & ~offset_dy[16] & ~|shifted_dx[16:6] & ~|shifted_dy[16:6];

    reg        cell_valid;
    reg        cell_last;
    reg [47:0] cell_point;
    reg [5:0]  cell_col;
    reg [5:0]  cell_row;
    reg        cell_binned;

    always @(posedge gclk) begin
        if (!rst_n)
            cell_valid <= 1'b0;
        else
            cell_valid <= offset_valid;
    end

    always @(posedge gclk) begin
        if (offset_valid) begin
            cell_last   <= offset_last;
            cell_point  <= offset_point;
            cell_col    <= shifted_dx[5:0];
            cell_row    <= shifted_dy[5:0];
            cell_binned <= in_grid;
        end
    end

    // dispatch stage
    reg [15:0] point_count;
    reg [10:0] stripe_count [0:3];
    reg [15:0] dropped_q;
    reg [15:0] unbinned_q;

    wire [1:0] cell_stripe  = cell_col[5:4];
    wire       beyond_table = |point_count[15:12];
    wire       stripe_full  = stripe_count[cell_stripe][10];
    wire       dispatch     = cell_valid & ~beyond_table & cell_binned & ~stripe_full;
    wire       drop         = cell_valid & (beyond_table | (cell_binned & stripe_full));
    wire       unbinned     = cell_valid & ~beyond_table & ~cell_binned;

    always @(posedge gclk) begin
        if (!rst_n || phase_clear)
            point_count <= 16'd0;
        else if (cell_valid && point_count != 16'hFFFF)
            point_count <= point_count + 16'd1;
    end

    always @(posedge gclk) begin
        if (!rst_n || phase_clear)
            dropped_q <= 16'd0;
        else if (drop && dropped_q != 16'hFFFF)
            dropped_q <= dropped_q + 16'd1;
    end

    always @(posedge gclk) begin
        if (!rst_n || phase_clear)
            unbinned_q <= 16'd0;
        else if (unbinned && unbinned_q != 16'hFFFF)
            unbinned_q <= unbinned_q + 16'd1;
    end

    // point registers beside each stripe
    reg [3:0]  port_valid;
    reg [57:0] port_point [0:3];

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_dispatch
            wire take = dispatch && cell_stripe == s;

            always @(posedge gclk) begin
                if (!rst_n || phase_clear)
                    stripe_count[s] <= 11'd0;
                else if (take)
                    stripe_count[s] <= stripe_count[s] + 11'd1;
            end

            always @(posedge gclk) begin
                if (!rst_n)
                    port_valid[s] <= 1'b0;
                else
                    port_valid[s] <= take;
            end

            always @(posedge gclk) begin
                if (take)
                    port_point[s] <= {cell_row, cell_col[3:0], cell_point};
            end

            assign spn_pt_valid[s]          = port_valid[s];
            assign spn_pt_cell[10*s +: 10]  = port_point[s][57:48];
            assign spn_pt_x[16*s +: 16]     = port_point[s][15:0];
            assign spn_pt_y[16*s +: 16]     = port_point[s][31:16];
            assign spn_pt_z[16*s +: 16]     = port_point[s][47:32];
            assign stripe_active[s]         = |stripe_count[s];
        end
    endgenerate

    // arrival tags, eight to a table word
    wire [2:0] tag_lane  = point_count[2:0];
    wire       tag_store = cell_valid & ~beyond_table;
    wire       tag_flush = tag_store & (&tag_lane | cell_last);
    wire [3:0] tag_value = {dispatch, 1'b0, cell_stripe & {2{dispatch}}};

    reg [31:0] tag_buffer;
    reg        tag_valid_q;
    reg [8:0]  tag_word_q;
    reg [31:0] tag_data_q;

    wire [31:0] tag_lane_mask = 32'hF << {tag_lane, 2'b00};
    wire [31:0] tag_merged    = (tag_buffer & ~tag_lane_mask) | ({28'd0, tag_value} << {tag_lane, 2'b00});

    always @(posedge gclk) begin
        if (!rst_n || phase_clear)
            tag_buffer <= 32'd0;
        else if (tag_flush)
            tag_buffer <= 32'd0;
        else if (tag_store)
            tag_buffer <= tag_merged;
    end

    always @(posedge gclk) begin
        if (!rst_n)
            tag_valid_q <= 1'b0;
        else
            tag_valid_q <= tag_flush;
    end

    always @(posedge gclk) begin
        if (tag_flush) begin
            tag_word_q <= point_count[11:3];
            tag_data_q <= tag_merged;
        end
    end

    assign tag_valid = tag_valid_q;
    assign tag_word  = tag_word_q;
    assign tag_data  = tag_data_q;

    // end of ingest
    // Done is raised two edges after the last point left the dispatch stage, when
    // the point registers beside the stripes and the last tag write are empty.
    reg last_dispatched;
    reg done_q;

    always @(posedge gclk) begin
        if (!rst_n || phase_clear)
            last_dispatched <= 1'b0;
        else if (cell_valid && cell_last)
            last_dispatched <= 1'b1;
    end

    always @(posedge gclk) begin
        if (!rst_n || phase_clear)
            done_q <= 1'b0;
        else if (last_dispatched)
            done_q <= 1'b1;
    end

    assign ingest_done = done_q;

    // tile totals
    wire [12:0] table_points = beyond_table ? 13'd4096 : point_count[12:0];

    assign total_points   = point_count;
    assign table_words    = table_points[12:3] + {9'd0, |table_points[2:0]};
    assign dropped_count  = dropped_q;
    assign unbinned_count = unbinned_q;

endmodule
