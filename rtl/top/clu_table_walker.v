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
    input  wire [127:0] read_data,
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

    // entry of the current node, taken from the read data in the cycle its word returns
    wire [127:0] word_now = pending_q ? read_data : word_q;
    wire         have_now = have_q | pending_q;
    wire [11:0]  parent   = word_now[16*node_q[2:0] +: 12];
    wire         is_root  = have_now & (parent == node_q);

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
            word_q <= read_data;
    end

endmodule
