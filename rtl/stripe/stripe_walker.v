module stripe_walker (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start,
  input  wire [9:0]  start_slot,
  input  wire [2:0]  start_max,
  input  wire        go,
  input  wire        stop,
  output wire        busy,
  output wire        ending,

  output wire        bank_req,
  output wire [9:0]  bank_slot,
  input  wire        bank_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] bank_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire        point_valid,
  output wire [47:0] point_data,
  output wire        point_last,
  output wire [10:0] point_next
);

  reg       active;
  reg       pending;
  reg [9:0] held_slot;
  reg       limited;
  reg [2:0] left;

  // list step
  wire count_end = limited & (left == 3'd1);
  wire list_end  = bank_rdata[63];
  wire step_last = list_end | count_end;
  wire more      = ~pending | ~step_last;

  // the next slot comes straight from the returned word to keep the step loop in one cycle
  assign bank_slot = start   ? start_slot :
                     pending ? bank_rdata[57:48] : held_slot;
  assign bank_req  = go & ~stop & (start | (active & more));

  assign busy        = active;
  assign ending      = active & pending & count_end;
  assign point_valid = pending;
  assign point_data  = bank_rdata[47:0];
  assign point_last  = step_last;
  assign point_next  = list_end ? 11'h400 : {1'b0, bank_rdata[57:48]};

  // walk state
  always @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      pending <= 1'b0;
    end else if (stop) begin
      active  <= 1'b0;
      pending <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      pending <= bank_req & bank_gnt;
    end else if (active) begin
      active  <= more;
      pending <= bank_req & bank_gnt;
    end
  end

  // resume slot and count
  always @(posedge clk) begin
    if (start) begin
      held_slot <= start_slot;
    end else if (active & pending) begin
      held_slot <= bank_rdata[57:48];
    end
  end

  always @(posedge clk) begin
    if (start) begin
      limited <= (start_max != 3'd0);
      left    <= start_max;
    end else if (active & pending & limited) begin
      left    <= left - 3'd1;
    end
  end

endmodule
