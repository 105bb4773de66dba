module stripe_bank_xbar #(
  parameter LANES = 2,
  parameter PORTS = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                fill_mode,

  input  wire                ingest_req,
  input  wire [9:0]          ingest_slot,
  input  wire [63:0]         ingest_wdata,

  input  wire                egress_req,
  input  wire [7:0]          egress_addr,
  output wire                egress_gnt,
  output reg                 egress_rvalid,
  output wire [63:0]         egress_ids,

  input  wire [9:0]          fill_wr_req,
  input  wire [99:0]         fill_wr_slot,
  input  wire [119:0]        fill_wr_id,

  input  wire [9:0]          fill_rd_req,
  input  wire [99:0]         fill_rd_slot,
  output wire [9:0]          fill_rd_gnt,
  output wire [9:0]          fill_rd_rvalid,
  output wire [119:0]        fill_rd_link,

  input  wire                seam_req,
  input  wire [9:0]          seam_slot,
  output wire                seam_gnt,
  output wire [63:0]         seam_rdata,

  input  wire [LANES*PORTS-1:0]    lane_req,
  input  wire [10*LANES*PORTS-1:0] lane_slot,
  output wire [LANES*PORTS-1:0]    lane_gnt,
  output wire [64*LANES*PORTS-1:0] lane_rdata,

  output reg  [3:0]          bank_ce,
  output reg  [3:0]          bank_we,
  output reg  [31:0]         bank_addr,
  output reg  [255:0]        bank_wdata,
  input  wire [255:0]        bank_rdata
);

  localparam FILL = 10;

  // bank decode
  function automatic [3:0] bank_bit;
    input [1:0] bank;
    begin
      bank_bit = 4'd1 << bank;
    end
  endfunction

  // ingest and egress first
  wire [3:0] ingest_hit = ingest_req ? bank_bit(ingest_slot[1:0]) : 4'd0;

  assign egress_gnt = egress_req & ~ingest_req;

  wire [3:0] base_taken = ingest_hit | {4{egress_gnt}};

  // id fill group
  reg  [4*FILL-1:0] write_hit;
  reg  [4*FILL-1:0] read_hit;
  reg  [FILL-1:0]   write_go;
  reg  [FILL-1:0]   read_go;
  reg  [3:0]        write_taken;
  reg  [3:0]        read_taken;
  integer b;
  integer i;
  integer j;

  always @(*) begin
    for (i = 0; i < FILL; i = i + 1) begin
      write_hit[4*i +: 4] = (fill_mode & fill_wr_req[i]) ? bank_bit(fill_wr_slot[10*i +: 2]) : 4'd0;
      read_hit[4*i +: 4] = (fill_mode & fill_rd_req[i]) ? bank_bit(fill_rd_slot[10*i +: 2]) : 4'd0;
    end
    write_taken = base_taken;
    for (i = 0; i < FILL; i = i + 1) begin
      write_go[i] = |(write_hit[4*i +: 4] & ~write_taken);
      write_taken = write_taken | write_hit[4*i +: 4];
    end
    read_taken = write_taken;
    for (i = 0; i < FILL; i = i + 1) begin
      read_go[i] = |(read_hit[4*i +: 4] & ~read_taken);
      read_taken = read_taken | read_hit[4*i +: 4];
    end
  end

  assign fill_rd_gnt = read_go;

  // pair test group
  wire [3:0] seam_hit = (~fill_mode & seam_req) ? bank_bit(seam_slot[1:0]) : 4'd0;

  assign seam_gnt = |(seam_hit & ~base_taken);

  reg  [1:0]             pointer;
  reg  [LANES*LANES-1:0] beats;
  reg  [4*LANES*PORTS-1:0] port_hit;
  reg  [4*LANES-1:0]     lane_hit;
  reg  [LANES*PORTS-1:0] port_go;
  reg  [LANES-1:0]       lane_go;
  reg  [3:0]             lane_blocked;
  integer p;

  // lane j beats lane i when j comes first from the pointer
  always @(*) begin
    for (i = 0; i < LANES; i = i + 1) begin
      for (j = 0; j < LANES; j = j + 1) begin
        if ((j >= pointer) == (i >= pointer))
          beats[LANES*i+j] = (j < i);
        else
          beats[LANES*i+j] = (j >= pointer);
      end
    end
  end

  // the ports of one lane go in port order
  always @(*) begin
    for (i = 0; i < LANES*PORTS; i = i + 1)
      port_hit[4*i +: 4] = (~fill_mode & lane_req[i]) ? bank_bit(lane_slot[10*i +: 2]) : 4'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      lane_hit[4*i +: 4] = 4'd0;
      for (p = 0; p < PORTS; p = p + 1)
        lane_hit[4*i +: 4] = lane_hit[4*i +: 4] | port_hit[4*(PORTS*i+p) +: 4];
    end
    for (i = 0; i < LANES; i = i + 1) begin
      lane_blocked = base_taken | seam_hit;
      for (j = 0; j < LANES; j = j + 1) begin
        if (beats[LANES*i+j])
          lane_blocked = lane_blocked | lane_hit[4*j +: 4];
      end
      for (p = 0; p < PORTS; p = p + 1) begin
        port_go[PORTS*i+p] = |(port_hit[4*(PORTS*i+p) +: 4] & ~lane_blocked);
        lane_blocked = lane_blocked | port_hit[4*(PORTS*i+p) +: 4];
      end
      lane_go[i] = |port_go[PORTS*i +: PORTS];
    end
  end

  assign lane_gnt = port_go;

  localparam integer LAST_LANE = LANES - 1;

  always @(posedge clk) begin
    if (!rst_n)
      pointer <= 2'd0;
    else if (|lane_go)
      pointer <= (pointer == LAST_LANE[1:0]) ? 2'd0 : pointer + 2'd1;
  end

  // bank pins
  // An ID fill write follows its read of the same bank by one cycle, while the
  // bank still presents the point, so only the ID comes from the walker. The
  // entry mark stays, because a later walk may still have to stop there.
  // Each bank's enable, address and ID are taken per bank from the requests
  // themselves, not from the grant chains above: a bank is enabled when any
  // requester asks for it (the first one in the order wins it), and its
  // address comes from the first requester in the order that asks for it.
  // This keeps the walks' read loop (read data, next slot, bank pins) off the
  // chains, and gives the same pins as the grants.
  reg [31:0]  fill_addr;
  reg [31:0]  pair_addr;
  reg [47:0]  fill_id;
  wire [255:0] fill_data;
  reg [3:0]   write_any;
  reg [3:0]   read_any;
  reg [3:0]   port_any;
  reg [FILL-1:0] write_first;
  reg [FILL-1:0] read_first;
  reg [3:0]   group_ce;
  reg [3:0]   fill_we;

  always @(*) begin
    fill_addr = 32'd0;
    pair_addr = 32'd0;
    fill_id = 48'd0;
    for (b = 0; b < 4; b = b + 1) begin
      write_any[b] = 1'b0;
      read_any[b] = 1'b0;
      port_any[b] = 1'b0;
      for (i = 0; i < FILL; i = i + 1) begin
        write_any[b] = write_any[b] | write_hit[4*i+b];
        read_any[b] = read_any[b] | read_hit[4*i+b];
      end
      for (i = 0; i < LANES*PORTS; i = i + 1)
        port_any[b] = port_any[b] | port_hit[4*i+b];
      // first requester of the bank, each from the requests before it
      for (i = 0; i < FILL; i = i + 1) begin
        write_first[i] = write_hit[4*i+b];
        read_first[i] = read_hit[4*i+b] & ~write_any[b];
        for (j = 0; j < i; j = j + 1) begin
          write_first[i] = write_first[i] & ~write_hit[4*j+b];
          read_first[i] = read_first[i] & ~read_hit[4*j+b];
        end
        if (write_first[i])
          fill_addr[8*b +: 8] = fill_addr[8*b +: 8] | fill_wr_slot[10*i+2 +: 8];
        if (write_first[i] & ~base_taken[b])
          fill_id[12*b +: 12] = fill_id[12*b +: 12] | fill_wr_id[12*i +: 12];
        if (read_first[i])
          fill_addr[8*b +: 8] = fill_addr[8*b +: 8] | fill_rd_slot[10*i+2 +: 8];
      end
      // the seam server comes before the lanes' ports, which go in the
      // lanes' order from the pointer and in port order within a lane
      if (seam_hit[b])
        pair_addr[8*b +: 8] = seam_slot[9:2];
      else begin
        for (i = 0; i < LANES*PORTS; i = i + 1)
          if (port_go[i] & port_hit[4*i+b])
            pair_addr[8*b +: 8] = pair_addr[8*b +: 8] | lane_slot[10*i+2 +: 8];
      end
    end
    group_ce = write_any | read_any | seam_hit | port_any;
    fill_we = write_any & ~base_taken;
  end

  always @(*) begin
    bank_ce = base_taken | group_ce;
    bank_we = ingest_hit | fill_we;
    for (b = 0; b < 4; b = b + 1) begin
      if (egress_gnt)
        bank_addr[8*b +: 8] = egress_addr;
      else if (ingest_hit[b])
        bank_addr[8*b +: 8] = ingest_slot[9:2];
      else if (fill_mode)
        bank_addr[8*b +: 8] = fill_addr[8*b +: 8];
      else
        bank_addr[8*b +: 8] = pair_addr[8*b +: 8];
      bank_wdata[64*b +: 64] = ingest_hit[b] ? ingest_wdata : fill_data[64*b +: 64];
    end
  end

  // read return tags
  localparam READERS = FILL + 1 + LANES * PORTS;

  wire [READERS-1:0]    reader_gnt = {port_go, seam_gnt, read_go};
  wire [10*READERS-1:0] reader_slot = {lane_slot, seam_slot, fill_rd_slot};
  reg  [FILL-1:0]       read_valid;
  reg  [2*READERS-1:0]  read_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= {FILL{1'b0}};
      egress_rvalid <= 1'b0;
    end else begin
      read_valid <= read_go;
      egress_rvalid <= egress_gnt;
    end
  end

  // Only a granted reader's tag is used, so all tags load together.
  always @(posedge clk) begin
    if (|reader_gnt) begin
      for (i = 0; i < READERS; i = i + 1)
        read_bank[2*i +: 2] <= reader_slot[10*i +: 2];
    end
  end

  wire [64*(READERS-FILL)-1:0] read_data;

  genvar k;
  generate
    for (k = 0; k < READERS - FILL; k = k + 1) begin : g_return
      assign read_data[64*k+63:64*k] = bank_rdata[64*read_bank[2*(FILL+k)+1:2*(FILL+k)] +: 64];
    end
    for (k = 0; k < FILL; k = k + 1) begin : g_link
      wire [63:0] word = bank_rdata[64*read_bank[2*k+1:2*k] +: 64];

      assign fill_rd_link[12*k+11:12*k] = {word[62], word[63], word[57:48]};
    end
    for (k = 0; k < 4; k = k + 1) begin : g_fill_data
      assign fill_data[64*k+63:64*k] = {1'b0, bank_rdata[64*k+62], 2'd0, fill_id[12*k +: 12], bank_rdata[64*k+47:64*k]};
    end
  endgenerate

  assign egress_ids = {bank_rdata[255:240], bank_rdata[191:176], bank_rdata[127:112], bank_rdata[63:48]};
  assign fill_rd_rvalid = read_valid;
  assign seam_rdata = read_data[63:0];
  assign lane_rdata = read_data[64*(READERS-FILL)-1:64];

endmodule
