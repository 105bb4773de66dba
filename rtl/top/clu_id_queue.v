module clu_id_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        push_valid,
    input  wire [2:0]  push_count,
    input  wire [63:0] push_data,
    input  wire [2:0]  pop_count,
    output wire [63:0] head_data,
    output wire [5:0]  level
);

    // 32 entries in four banks of eight: entry e is bank e[1:0], row e[4:2],
    // stored at index {bank, row}
    reg [15:0] storage [0:31];
    reg [4:0]  write_pointer;
    reg [4:0]  read_pointer;
    reg [5:0]  level_q;

    wire [2:0] push_taken = push_valid ? push_count : 3'd0;

    wire [3:0]  bank_write;
    wire [11:0] write_row;
    wire [63:0] write_value;
    wire [63:0] bank_head;

    genvar q;

    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_bank
            wire [1:0] write_offset   = q[1:0] - write_pointer[1:0];
            wire [2:0] write_carry    = {1'b0, write_pointer[1:0]} + {1'b0, write_offset};
            wire [2:0] write_bank_row = write_pointer[4:2] + {2'd0, write_carry[2]};
            wire [1:0] read_offset    = q[1:0] - read_pointer[1:0];
            wire [2:0] read_carry     = {1'b0, read_pointer[1:0]} + {1'b0, read_offset};
            wire [2:0] read_bank_row  = read_pointer[4:2] + {2'd0, read_carry[2]};

            assign bank_write[q]           = {1'b0, write_offset} < push_taken;
            assign write_row[3*q +: 3]     = write_bank_row;
            assign write_value[16*q +: 16] = push_data[16*write_offset +: 16];
            assign bank_head[16*q +: 16]   = storage[{q[1:0], read_bank_row}];
        end
    endgenerate

    integer b;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1)
            if (bank_write[b])
                storage[{b[1:0], write_row[3*b +: 3]}] <= write_value[16*b +: 16];
    end

    // head i sits in bank (read_pointer + i) mod 4
    genvar h;

    generate
        for (h = 0; h < 4; h = h + 1) begin : gen_head
            wire [1:0] bank = read_pointer[1:0] + h[1:0];

            assign head_data[16*h +: 16] = bank_head[16*bank +: 16];
        end
    endgenerate

    // pointers
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            level_q       <= 6'd0;
        end else if (push_valid || pop_count != 3'd0) begin
            write_pointer <= write_pointer + {2'd0, push_taken};
            read_pointer  <= read_pointer + {2'd0, pop_count};
            level_q       <= level_q + {3'd0, push_taken} - {3'd0, pop_count};
        end
    end

    assign level = level_q;

endmodule
