module clu_table_walker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [11:0]  start_node,
    input  wire         start_known,
    input  wire         start_has_word,
    input  wire [127:0] start_word,
    input  wire         fetch,
    input  wire         finish,
    output wire         read_request,
    output wire [11:0]  read_node,
    input  wire         read_grant,
    input  wire [127:0] table0_rdata,
    input  wire [127:0] table1_rdata,
    input  wire         held_hit,
    input  wire [127:0] held_word,
    output wire         found,
    output wire         word_valid,
    output wire [11:0]  node,
    output wire [127:0] word
);

    reg         busy_q;
    reg         pending_q;
    reg         have_q;
    reg         known_q;
    reg [11:0]  node_q;
    reg [127:0] word_q;

    // entry of the current node, taken from the macro in the cycle its word
    // returns unless the union buffer holds a newer copy of that word
    // held_hit comes from a register and the macro's entry is compared apart
    // from the others, so the macro output passes one mux on its way to the
    // next read address.
    wire         from_macro   = pending_q & ~held_hit;
    wire [127:0] macro_word   = node_q[4] ? table1_rdata : table0_rdata;
    wire [127:0] other_word   = pending_q ? held_word : word_q;
    wire [127:0] word_now     = from_macro ? macro_word : other_word;
    wire [11:0]  macro_parent = node_q[4] ? table1_rdata[16*node_q[2:0] +: 12] : table0_rdata[16*node_q[2:0] +: 12];
    wire [11:0]  other_parent = other_word[16*node_q[2:0] +: 12];
    wire         have_now     = have_q | pending_q;
    wire [11:0]  parent       = from_macro ? macro_parent : other_parent;

    // every lane of both macros is compared with the node, and the lane chosen after
    reg macro_root;
    integer lane;

    always @(*) begin
        macro_root = 1'b0;
        for (lane = 0; lane < 8; lane = lane + 1)
            if (node_q[2:0] == lane[2:0])
                macro_root = node_q[4] ? (table1_rdata[16*lane +: 12] == node_q) : (table0_rdata[16*lane +: 12] == node_q);
    end

    wire         is_root      = from_macro ? macro_root : (have_now & (other_parent == node_q));

    // A node known to be a root is found without a read, and its word is read
    // only when the union has to rewrite it. A start with the root's word is
    // checked against that word, and climbs from there if it is no longer a root.
    assign found        = busy_q & (is_root | known_q);
    assign word_valid   = ~known_q;
    assign read_request = (start & ~start_known & ~start_has_word) | (busy_q & ~is_root & ~known_q)
                        | (busy_q & known_q & fetch);
    assign read_node    = start ? start_node : (have_now ? parent : node_q);
    assign node         = node_q;
    assign word         = word_now;

    wire read_taken = read_request & read_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q    <= 1'b0;
            pending_q <= 1'b0;
            have_q    <= 1'b0;
            known_q   <= 1'b0;
        end else if (start) begin
            busy_q    <= 1'b1;
            pending_q <= read_taken;
            have_q    <= start_has_word;
            known_q   <= start_known & ~start_has_word;
        end else if (finish) begin
            busy_q    <= 1'b0;
            pending_q <= 1'b0;
            have_q    <= 1'b0;
            known_q   <= 1'b0;
        end else if (read_taken) begin
            pending_q <= 1'b1;
            have_q    <= 1'b0;
            known_q   <= 1'b0;
        end else if (pending_q) begin
            pending_q <= 1'b0;
            have_q    <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start || read_taken)
            node_q <= read_node;
    end

    always @(posedge clk) begin
        if (start)
            word_q <= start_word;
        else if (pending_q)
            word_q <= word_now;
    end

endmodule
