class clu_runs;

  task step();
    @(posedge clk);
    #(bench_delay);
  endtask

  task wait_cycles(input int count);
    repeat (count) step();
  endtask

  task lite_step();
    @(posedge lite_clk);
    #(bench_delay);
  endtask

  task reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit ok;
    if (addr == REG_CTRL)
      ctrl_writes_in_flight++;
    u_lite.write(addr, data, strb, ok);
    if (addr == REG_CTRL)
      ctrl_writes_in_flight--;
    if (!ok) begin
      fail($sformatf("register write to %h did not complete", addr));
      return;
    end
    case (addr)
      REG_CTRL:
        if (strb[0])
          irq_enabled = data[0];
      REG_CELL_SHIFT:
        if (strb[0])
          config_shift = data[3:0];
      REG_ORIGIN_X: begin
        if (strb[0])
          config_origin_x[7:0] = data[7:0];
        if (strb[1])
          config_origin_x[15:8] = data[15:8];
      end
      REG_ORIGIN_Y: begin
        if (strb[0])
          config_origin_y[7:0] = data[7:0];
        if (strb[1])
          config_origin_y[15:8] = data[15:8];
      end
      REG_THRESH_SQ:
        for (int b = 0; b < 4; b++)
          if (strb[b])
            config_thresh[8 * b +: 8] = data[8 * b +: 8];
      default: ;
    endcase
  endtask

  // for transfers that a reset may cut
  task reg_try_write(input logic [7:0] addr, input logic [31:0] data);
    bit ok;
    u_lite.write(addr, data, 4'hF, ok);
  endtask

  task reg_try_read(input logic [7:0] addr);
    bit ok;
    logic [31:0] data;
    u_lite.read(addr, data, ok);
  endtask

  task reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit ok;
    u_lite.read(addr, data, ok);
    if (!ok)
      fail($sformatf("register read of %h did not complete", addr));
  endtask

  task reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  task write_config(input logic [3:0] shift, input logic [15:0] ox, input logic [15:0] oy,
                              input logic [31:0] thresh);
    reg_write(REG_CELL_SHIFT, {28'd0, shift});
    reg_write(REG_ORIGIN_X, {16'd0, ox});
    reg_write(REG_ORIGIN_Y, {16'd0, oy});
    reg_write(REG_THRESH_SQ, thresh);
  endtask

  task forget_config();
    config_shift = 4'd4;
    config_origin_x = 16'd0;
    config_origin_y = 16'd0;
    config_thresh = 32'd0;
    irq_enabled = 1'b0;
  endtask

  task expect_reset_values(input string what);
    reg_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, what);
    reg_expect(REG_CTRL, 32'hFFFFFFFF, 32'h0, what);
    reg_expect(REG_STATUS, 32'hFFFFFFFE, 32'h0, what);
    reg_expect(REG_CELL_SHIFT, 32'hFFFFFFFF, 32'h4, what);
    reg_expect(REG_ORIGIN_X, 32'hFFFFFFFF, 32'h0, what);
    reg_expect(REG_ORIGIN_Y, 32'hFFFFFFFF, 32'h0, what);
    reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'h0, what);
  endtask

  task expect_core_reset_values(input string what);
    reg_expect(REG_DROPPED, 32'hFFFFFFFF, 32'h0, what);
    reg_expect(REG_UNBINNED, 32'hFFFFFFFF, 32'h0, what);
    reg_expect(REG_TILE_CYCLES, 32'hFFFFFFFF, 32'h0, what);
    reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, 32'h0, what);
    reg_expect(REG_SWEEPS, 32'hFFFFFFFF, 32'h0, what);
  endtask

  // resets

  task abort_tiles();
    for (int serial = 0; serial < next_serial; serial++)
      if (!u_sink.end_cycle.exists(serial))
        tile_aborted[serial] = 1'b1;
    u_source.flush();
    u_sink.flush();
  endtask

  task core_reset_begin();
    rst_n = 1'b0;
    abort_tiles();
    forget_config();
    done_at_reset = u_sink.tiles_done;
  endtask

  task core_reset(input int length = CORE_RESET_CYCLES);
    step();
    core_reset_now(length);
  endtask

  // rst_n falls in this cycle, just after the edge that the caller stepped to
  task core_reset_now(input int length = CORE_RESET_CYCLES);
    core_reset_begin();
    repeat (length) step();
    rst_n = 1'b1;
  endtask

  task lite_reset(input int length = LITE_RESET_CYCLES);
    lite_step();
    s_axil_aresetn = 1'b0;
    forget_config();
    repeat (length) lite_step();
    s_axil_aresetn = 1'b1;
  endtask

  // both resets start in the same core cycle and each lasts its own minimum
  task both_reset(input int core_length = CORE_RESET_CYCLES, input int lite_length = LITE_RESET_CYCLES);
    step();
    core_reset_begin();
    s_axil_aresetn = 1'b0;
    fork
      begin
        repeat (core_length) step();
        rst_n = 1'b1;
      end
      begin
        repeat (lite_length) @(posedge lite_clk);
        #(bench_delay);
        s_axil_aresetn = 1'b1;
      end
    join
  endtask

  // tiles

  function bit tile_finished(input int serial);
    if (serial < 0)
      return 1'b1;
    return u_sink.end_cycle.exists(serial) || tile_aborted.exists(serial);
  endfunction

  function longint tile_cycles(input int serial);
    return u_sink.end_cycle[serial] - u_source.first_cycle[serial];
  endfunction

  task wait_tile(input int serial, input longint limit = 150000);
    longint start;
    start = cycle;
    while (!tile_finished(serial)) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("tile %0d (%s) not finished after %0d cycles (%0d of %0d points taken)", serial,
                       tile_name[serial], limit, u_source.accepted_beats(serial), tile_points[serial]));
        abort_tiles();
        return;
      end
    end
  endtask

  task wait_first_beat(input int serial, input int beats = 1);
    while (!tile_finished(serial) && u_source.accepted_beats(serial) < beats)
      step();
  endtask

  task tile_begin(input logic [3:0] shift, input logic [15:0] ox, input logic [15:0] oy,
                            input logic [31:0] thresh);
    u_reference.clear();
    u_reference.configure(shift, ox, oy, thresh);
  endtask

  task point(input int x, input int y, input int z = 0);
    u_reference.add(16'(x), 16'(y), 16'(z), 16'($urandom));
  endtask

  // a point at an offset inside a grid cell
  task cell_point(input int row, input int col, input int dx, input int dy, input int z = 0);
    point(int'($signed(u_reference.origin_x)) + (col << u_reference.cell_shift) + dx,
          int'($signed(u_reference.origin_y)) + (row << u_reference.cell_shift) + dy, z);
  endtask

  // the short tile of the register cases: two points in cells 0 and 390 at the reset configuration
  task two_points();
    tile_begin(4'd4, 16'd0, 16'd0, 32'd0);
    point(1, 1);
    point(100, 100);
  endtask

  function int tile_ordinal(input int serial);
    return u_sink.end_ordinal[serial] - done_at_reset;
  endfunction

  function bit config_matches();
    return config_shift == u_reference.cell_shift && config_origin_x == u_reference.origin_x &&
           config_origin_y == u_reference.origin_y && config_thresh == u_reference.thresh_sq;
  endfunction

  // With config_at -1 the config is written only when it differs, once the previous tile has started.
  // With 0 it is written while the block is idle, and with k after the previous tile's k-th beat.
  task tile_submit(input string name, output int serial, input int config_at = -1);
    int points;
    int differences;
    bit write_now;
    u_reference.predict();
    points = u_reference.beat.size();

    write_now = (config_at >= 0) || !config_matches();
    if (write_now) begin
      if (config_at == 0)
        wait_tile(last_serial);
      else
        wait_first_beat(last_serial, config_at > 0 ? config_at : 1);
      write_config(u_reference.cell_shift, u_reference.origin_x, u_reference.origin_y, u_reference.thresh_sq);
    end

    serial = next_serial;
    next_serial++;
    tile_name[serial] = name;
    tile_points[serial] = points;
    tile_pairs[serial] = u_reference.max_pairs;
    tile_seam_pairs[serial] = u_reference.seam_pairs;
    tile_budget[serial] = u_reference.budget_met;
    if (case_expect) begin
      if (case_id.size() != points)
        fail($sformatf("tile %s: case file holds %0d IDs for %0d points", name, case_id.size(), points));
      differences = 0;
      for (int i = 0; i < points && i < case_id.size(); i++)
        if (case_id[i] !== u_reference.id[i]) begin
          if (differences == 0)
            fail($sformatf("tile %s point %0d: case file ID %h, bench reference %h", name, i, case_id[i],
                           u_reference.id[i]));
          differences++;
        end
      if (case_dropped != u_reference.dropped || case_unbinned != u_reference.unbinned ||
          case_sweeps != u_reference.sweeps)
        fail($sformatf("tile %s: case file dropped %0d unbinned %0d sweeps %0d, bench reference %0d %0d %0d",
                       name, case_dropped, case_unbinned, case_sweeps, u_reference.dropped,
                       u_reference.unbinned, u_reference.sweeps));
      tile_budget[serial] = case_budget;
      tile_dropped[serial] = case_dropped;
      tile_unbinned[serial] = case_unbinned;
      tile_sweeps[serial] = case_sweeps;
      tile_estimate[serial] = case_estimate;
    end else begin
      tile_dropped[serial] = u_reference.dropped;
      tile_unbinned[serial] = u_reference.unbinned;
      tile_sweeps[serial] = u_reference.sweeps;
      tile_estimate[serial] = 0;
    end

    u_sink.expect_tile_ids(serial, name, points);
    for (int i = 0; i < points; i++)
      u_sink.expect_id_push(case_expect && i < case_id.size() ? case_id[i] : u_reference.id[i]);
    for (int i = 0; i < points; i++)
      u_source.push(serial, u_reference.beat[i], i == points - 1);
    last_serial = serial;
  endtask

  task report_tile(input int serial, input string figure_name = "");
    string budget;
    longint measured;
    if (!u_sink.end_cycle.exists(serial))
      return;
    measured = tile_cycles(serial);
    budget = tile_budget[serial] ? "met" : "not met";
    note($sformatf("tile %0d %s: %0d points, %0d cycles, register %0d, sweeps %0d, largest stripe pairs %0d, seam label pairs %0d, budget conditions %s%s",
                   serial, tile_name[serial], tile_points[serial], measured,
                   tile_register_cycles.exists(serial) ? tile_register_cycles[serial] : -1,
                   tile_sweeps[serial], tile_pairs[serial], tile_seam_pairs[serial], budget,
                   tile_estimate[serial] > 0 ? $sformatf(", model estimate %0d", tile_estimate[serial]) : ""));
    if (figure_name != "")
      figure(figure_name, measured);
  endtask

  // a tile inside the stated conditions must finish within the budget
  task check_budget(input int serial);
    longint measured;
    if (!u_sink.end_cycle.exists(serial))
      return;
    measured = tile_cycles(serial);
    if (!tile_budget[serial])
      note($sformatf("tile %0d %s: outside the budget conditions, %0d cycles not held to %0d", serial,
                     tile_name[serial], measured, BUDGET));
    else if (measured > BUDGET)
      budget_miss($sformatf("MISS tile %0d %s took %0d cycles, budget %0d", serial, tile_name[serial], measured,
                            BUDGET));
    else
      note($sformatf("tile %0d %s: %0d cycles, margin %0d under the budget of %0d", serial, tile_name[serial],
                     measured, BUDGET - measured, BUDGET));
  endtask

  // status registers of a finished tile, read before the next tile ends
  task check_tile_registers(input int serial);
    logic [31:0] value;
    int polls;
    longint measured;
    int ordinal;
    int next_done;
    if (!u_sink.end_cycle.exists(serial)) begin
      fail($sformatf("tile %0d (%s) has no results to check registers against", serial, tile_name[serial]));
      return;
    end
    next_done = u_sink.tiles_done;
    ordinal = u_sink.end_ordinal[serial] - done_at_reset;

    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < DONE_POLLS);
    if (value[1] !== 1'b1)
      fail($sformatf("tile %0d (%s): STATUS.DONE not set (%h)", serial, tile_name[serial], value));
    if (irq_enabled && ctrl_writes_in_flight == 0 && irq !== 1'b1)
      fail($sformatf("tile %0d: irq low with DONE and IRQ_EN set", serial));

    reg_expect(REG_DROPPED, 32'hFFFFFFFF, tile_dropped[serial], $sformatf("tile %0d DROPPED", serial));
    reg_expect(REG_UNBINNED, 32'hFFFFFFFF, tile_unbinned[serial], $sformatf("tile %0d UNBINNED", serial));
    reg_expect(REG_SWEEPS, 32'hFFFFFFFF, tile_sweeps[serial], $sformatf("tile %0d SWEEPS", serial));
    reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, ordinal, $sformatf("tile %0d TILE_COUNT", serial));
    reg_read(REG_TILE_CYCLES, value);
    tile_register_cycles[serial] = value[15:0];
    if (value[31:16] !== 16'd0)
      fail($sformatf("tile %0d: TILE_CYCLES bits 31:16 read %h", serial, value[31:16]));
    measured = tile_cycles(serial);
    if (measured >= 65535) begin
      if (value[15:0] != 16'hFFFF)
        fail($sformatf("tile %0d: TILE_CYCLES %0d, expected saturation at 65535 (%0d cycles)", serial,
                       value[15:0], measured));
    end else if (longint'(value[15:0]) != measured) begin
      fail($sformatf("tile %0d: TILE_CYCLES %0d, measured at the ports %0d", serial, value[15:0], measured));
    end

    if (u_sink.tiles_done != next_done)
      fail($sformatf("tile %0d: the next tile ended before its registers were read", serial));

    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h2, 32'h0, $sformatf("tile %0d DONE after clearing", serial));
  endtask

  task run_tile(input string name, output int serial, input int config_at = -1);
    tile_submit(name, serial, config_at);
    wait_tile(serial);
    check_tile_registers(serial);
  endtask

  task normal_streams();
    u_source.stall_percent = 0;
    u_source.long_stall_permille = 0;
    u_sink.ready_percent = 100;
    u_sink.long_stall_permille = 0;
  endtask

  task random_streams();
    u_source.stall_percent = $urandom % 40;
    u_source.long_stall_permille = ($urandom % 4 == 0) ? 2 : 0;
    u_source.long_stall_min = 50;
    u_source.long_stall_max = 400;
    u_sink.ready_percent = 50 + $urandom % 51;
    u_sink.long_stall_permille = ($urandom % 4 == 0) ? 5 : 0;
    u_sink.long_stall_min = 50;
    u_sink.long_stall_max = 400;
  endtask

  // tile builders

  // isolated cells on even rows and columns, none touching another
  task fill_isolated(input int stripe, input int points, input int first_row, input int last_row,
                               input int first_col, input int last_col);
    int cells [$];
    int grid_cell;
    for (int row = first_row; row <= last_row; row += 2)
      for (int col = first_col; col <= last_col; col += 2)
        cells.push_back(row * 64 + stripe * 16 + col);
    for (int k = 0; k < points; k++) begin
      grid_cell = cells[k % cells.size()];
      cell_point(grid_cell / 64, grid_cell % 64, 3 + $urandom % 10, 3 + $urandom % 10, $urandom % 8);
    end
  endtask

  // twelve full rows of single points, linked in pairs across every other column border
  task lattice();
    for (int row = 26; row < 38; row++)
      for (int col = 0; col < 64; col++)
        cell_point(row, col, col % 2 == 1 ? 15 : 0, 8);
  endtask

  // single-cell components along every seam, each west cell linked to two east cells
  task zigzag_seams();
    for (int seam = 0; seam < 3; seam++)
      for (int row = 0; row < 64; row++) begin
        cell_point(row, seam * 16 + 15, 15, 12);
        cell_point(row, seam * 16 + 16, 0, 4);
      end
  endtask

  // eight cells in a row, each linked to the next, so labels need eight sweeps
  task chain_of_eight(input int stripe, input int row, input int first_col);
    for (int col = first_col; col < first_col + 8; col++) begin
      cell_point(row, stripe * 16 + col, 0, 8);
      cell_point(row, stripe * 16 + col, 15, 8);
    end
  endtask

  // two touching cells whose points stay more than the link distance apart
  // S jobs of two eight-point lists in every stripe, each with its only close pair on the second
  // chunk of the inner list or with none, so that a slot that takes a waiting job must carry on
  // from the right point of its list
  task second_chunk_jobs();
    int job;
    int hit_inner;
    int hit_outer;
    job = 0;
    for (int stripe = 0; stripe < 4; stripe++)
      for (int row = 0; row < 39; row += 3)
        for (int col = 0; col < 16; col += 4) begin
          // lists run newest first, so list position p is the point sent 7 - p points into its cell
          hit_inner = job % 5 == 4 ? -1 : 4 + job % 4;
          hit_outer = (3 * job) % 8;
          for (int k = 0; k < 8; k++)
            if (7 - k == hit_inner)
              cell_point(row, stripe * 16 + col, 8, 15);
            else
              cell_point(row, stripe * 16 + col, 4 + $urandom % 8, $urandom % 3);
          for (int k = 0; k < 8; k++)
            if (7 - k == hit_outer && hit_inner >= 0)
              cell_point(row + 1, stripe * 16 + col, 8, 0);
            else
              cell_point(row + 1, stripe * 16 + col, 4 + $urandom % 8, 13 + $urandom % 3);
          job++;
        end
  endtask

  // the depth keeps the west cell of the first pair apart from the west chain beside it
  task known_root(input int seam, input int row, input int length);
    int west;
    west = seam * 16 + 15;
    cell_point(row, west, 15, 15, 0);
    cell_point(row + 1, west + 1, 0, 0, 0);
    for (int k = 0; k < length; k++) begin
      cell_point(row + k, west - 1, 8, 1, 20);
      cell_point(row + k, west - 1, 8, 14, 20);
      cell_point(row + 1 + k, west + 1, 8, 1, 0);
      cell_point(row + 1 + k, west + 1, 8, 14, 0);
    end
    cell_point(row + length - 1, west - 1, 15, 15, 20);
    cell_point(row + length, west, 0, 0, 20);
    cell_point(row + length, west, 15, 8, 20);
    cell_point(row + length, west + 1, 0, 8, 20);
  endtask

  // Stripe 1's first cells in columns column and 15 of one row, both flagged, so the row takes
  // both answers in one cycle. The first one's component runs down one row and west to the seam,
  // and its cells in that row read their root from the word written in that cycle. Needs
  // THRESH_SQ 4.
  task two_answers_in_a_row(input int row, input int column);
    cell_point(row, 16 + column, 8, 15);
    cell_point(row + 1, 16 + column, 8, 0);
    for (int col = column; col >= 0; col--) begin
      cell_point(row + 1, 16 + col, 0, 8);
      cell_point(row + 1, 16 + col, 15, 8);
    end
    cell_point(row + 1, 15, 15, 8);
    cell_point(row, 31, 15, 8);
    cell_point(row, 32, 0, 8);
  endtask

  task unlinked_pair(input int row, input int col, input int points);
    for (int k = 0; k < points; k++) begin
      cell_point(row, col, $urandom % 4, 2 + $urandom % 12);
      cell_point(row, col + 1, 12 + $urandom % 4, 2 + $urandom % 12);
    end
  endtask

  // A comb takes rows base_row to base_row + 2. The trunk on the middle row is linked cell to cell,
  // and its root holds the lowest index: the west cell of the row above when the leaves hang above,
  // else the east cell of that row. Each leaf is linked to one trunk cell only, at a column offset of
  // -1, 0 or 1, so its label can come from that one neighbour alone. Needs THRESH_SQ 4.
  task comb(input int stripe, input int base_row, input bit leaves_above, input int offset, input int parity);
    int trunk_row;
    int leaf_row;
    int leaf_x;
    int trunk_x;
    trunk_row = base_row + 1;
    leaf_row = leaves_above ? base_row : base_row + 2;
    for (int col = 0; col < 16; col++) begin
      if (col > 0)
        cell_point(trunk_row, stripe * 16 + col, 0, 8);
      if (col < 15)
        cell_point(trunk_row, stripe * 16 + col, 15, 8);
    end

    // root
    cell_point(base_row, stripe * 16 + (leaves_above ? 0 : 15), 8, 15);
    cell_point(trunk_row, stripe * 16 + (leaves_above ? 0 : 15), 8, 0);

    // leaves, two columns apart so that no two of them link
    leaf_x = offset < 0 ? 0 : offset == 0 ? 8 : 15;
    trunk_x = offset < 0 ? 15 : offset == 0 ? 8 : 0;
    for (int col = parity; col < 16; col += 2)
      if (!(leaves_above && col == 0) && col + offset >= 0 && col + offset <= 15) begin
        cell_point(leaf_row, stripe * 16 + col, leaf_x, leaves_above ? 15 : 0);
        cell_point(trunk_row, stripe * 16 + col + offset, trunk_x, leaves_above ? 0 : 15);
      end
  endtask

  // Across a seam, a west cell of three points against an east cell of the given length that links
  // only through its oldest point, which the east list reaches last. A lone east point that arrives
  // later, on a row that differs in one bit, must leave the test row's count at three: read as 1, it
  // would make the east list the inner one, taken one point a chunk. Needs THRESH_SQ 9.
  task count_test(input int seam, input int row, input int length);
    cell_point(row, seam * 16 + 15, 15, 2);
    cell_point(row, seam * 16 + 15, 15, 8);
    cell_point(row, seam * 16 + 15, 15, 13);
    cell_point(row, seam * 16 + 16, 0, 8);
    for (int k = 1; k < length; k++)
      cell_point(row, seam * 16 + 16, 8 + k % 8, (5 * k) % 16);
  endtask

  // Across every seam, a west cell of two points against an east cell of six in each seam direction
  // (E' on row 5, SE' from row 21, NE' from row 44), linked only through the east cell's oldest point.
  // No two east rows differ in a single bit, so a row index off by one bit reads an empty row.
  task seam_directions();
    int east_row;
    for (int seam = 0; seam < 3; seam++)
      for (int direction = -1; direction <= 1; direction++) begin
        east_row = direction == 0 ? 5 : direction > 0 ? 22 : 43;
        cell_point(east_row - direction, seam * 16 + 15, 15, direction == 0 ? 8 : direction > 0 ? 15 : 0);
        cell_point(east_row - direction, seam * 16 + 15, 4, 8);
        cell_point(east_row, seam * 16 + 16, 0, direction == 0 ? 8 : direction > 0 ? 0 : 15);
        for (int k = 1; k < 6; k++)
          cell_point(east_row, seam * 16 + 16, 9 + k, 4 + k);
      end
  endtask

  // a bar from each column of stripes 0 to 2 to the stripe's east edge, linked across the seam, so
  // that ID fill asks the table for the root of a label in every entry of both table macros
  task bars();
    for (int stripe = 0; stripe < 3; stripe++)
      for (int first = 0; first < 16; first++) begin
        for (int col = first; col < 16; col++) begin
          cell_point(4 * first, stripe * 16 + col, 0, 8);
          cell_point(4 * first, stripe * 16 + col, 15, 8);
        end
        if (first > 0 || stripe == 2)
          cell_point(4 * first, stripe * 16 + 16, 0, 8);
      end
  endtask

  // sixteen separate cells in one stripe, their points arriving in turn, so every list spans the slots
  task interleaved_cells(input int stripe, input int points_per_cell);
    for (int k = 0; k < points_per_cell; k++)
      for (int place = 0; place < 16; place++)
        cell_point(2 * (place / 4), stripe * 16 + 4 * (place % 4), (5 * k + place) % 16, (7 * k + 3 * place) % 16);
  endtask

  // a random scene of compact objects and loose points
  task random_scene(input int points, input bit wide);
    int objects;
    int center_x;
    int center_y;
    int spread;
    int side;
    int taken;
    int size;
    side = 1 << u_reference.cell_shift;
    objects = 1 + $urandom % 40;
    taken = 0;
    for (int o = 0; o < objects && taken < points; o++) begin
      center_x = int'($signed(u_reference.origin_x)) + $urandom % (64 * side);
      center_y = int'($signed(u_reference.origin_y)) + $urandom % (64 * side);
      spread = 1 + $urandom % (2 * side);
      size = 1 + $urandom % (2 * points / objects + 1);
      for (int k = 0; k < size && taken < points; k++) begin
        point(center_x + int'($urandom % (2 * spread + 1)) - spread,
              center_y + int'($urandom % (2 * spread + 1)) - spread, $urandom % 8);
        taken++;
      end
    end
    while (taken < points) begin
      if (wide && $urandom % 16 == 0)
        point(int'($signed(u_reference.origin_x)) - 100 + $urandom % (70 * side),
              int'($signed(u_reference.origin_y)) - 100 + $urandom % (70 * side), $urandom % 64);
      else
        point(int'($signed(u_reference.origin_x)) + $urandom % (64 * side),
              int'($signed(u_reference.origin_y)) + $urandom % (64 * side), $urandom % 64);
      taken++;
    end
  endtask

  // compact objects of one to four cells in one stripe, for the quarter load
  task stripe_scene(input int stripe, input int points);
    int row;
    int col;
    int taken;
    taken = 0;
    while (taken < points) begin
      for (int slot_row = 0; slot_row < 21 && taken < points; slot_row++)
        for (int slot_col = 0; slot_col < 5 && taken < points; slot_col++) begin
          row = slot_row * 3;
          col = stripe * 16 + slot_col * 3;
          cell_point(row, col, 8 + $urandom % 8, 4 + $urandom % 8, $urandom % 4);
          cell_point(row, col + 1, $urandom % 8, 4 + $urandom % 8, $urandom % 4);
          taken += 2;
        end
    end
  endtask

  // case files

  task load_cases(input string name, output bit ok);
    string path;
    string folder;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    path = {folder, "/", name, ".hex"};
    u_cases.load(path, ok);
    if (!ok)
      fail({"case file: ", u_cases.problem});
    else
      note($sformatf("case file %s: %0d tiles, %0d words", path, u_cases.tiles, u_cases.words));
  endtask

  // copies one case tile into the reference and the expectations
  task case_tile(input int tile);
    logic [63:0] result;
    u_cases.select(tile);
    tile_begin(u_cases.cell_shift, u_cases.origin_x, u_cases.origin_y, u_cases.thresh_sq);
    for (int i = 0; i < u_cases.beats; i++)
      u_reference.beat.push_back(u_cases.word[u_cases.beat_base + i]);
    case_id.delete();
    for (int i = 0; i < u_cases.results; i++) begin
      result = u_cases.word[u_cases.result_base + i];
      for (int lane = 0; lane < 4; lane++)
        if (i * 4 + lane < u_cases.beats)
          case_id.push_back(result[16 * lane +: 16]);
        else if (result[16 * lane +: 16] != 16'hFFFF)
          fail($sformatf("case tile %0d: padding lane %0d of the last beat is %h", tile, lane,
                         result[16 * lane +: 16]));
    end
    if (u_cases.results != (u_cases.beats + 3) / 4)
      fail($sformatf("case tile %0d: %0d result beats for %0d points", tile, u_cases.results, u_cases.beats));
    case_dropped = u_cases.dropped;
    case_unbinned = u_cases.unbinned;
    case_sweeps = u_cases.sweeps;
    case_estimate = u_cases.estimate;
    case_budget = u_cases.flags[2];
    case_expect = 1'b1;
  endtask

  // plays every tile of a file and collects the workload tiles
  task play_cases(input bit workload_only, ref int workload [$], ref int others [$]);
    int serial;
    int previous;
    bit pending;
    pending = 1'b0;
    previous = 0;
    for (int tile = 0; tile < u_cases.tiles; tile++) begin
      case_tile(tile);
      if (workload_only && !u_cases.flags[0]) begin
        case_expect = 1'b0;
        others.push_back(tile);
      end else begin
        if (!u_cases.flags[1] && pending) begin
          wait_tile(previous);
          check_tile_registers(previous);
          pending = 1'b0;
        end
        tile_submit($sformatf("case %0d", u_cases.tile_index), serial, u_cases.config_at);
        case_expect = 1'b0;
        if (u_cases.flags[0])
          workload.push_back(serial);
        if (pending) begin
          wait_tile(previous);
          check_tile_registers(previous);
        end
        previous = serial;
        pending = 1'b1;
      end
    end
    if (pending) begin
      wait_tile(previous);
      check_tile_registers(previous);
    end
  endtask

  // every tile of one file, reported and, where asked, held to the budget
  task play_file(input string name, input bit hold_budget);
    bit ok;
    int workload [$];
    int others [$];
    int first;
    normal_streams();
    load_cases(name, ok);
    if (ok) begin
      first = next_serial;
      play_cases(1'b0, workload, others);
      for (int serial = first; serial < next_serial; serial++) begin
        report_tile(serial);
        if (hold_budget)
          check_budget(serial);
      end
    end
  endtask

  // runs

  task test_workload();
    bit ok;
    int workload [$];
    int others [$];
    int serial;
    longint longest;
    longint longest_register;
    longint period;
    longint start;
    normal_streams();
    load_cases("workload", ok);
    if (!ok)
      return;
    play_cases(1'b1, workload, others);
    if (workload.size() == 0) begin
      fail("workload: the case file has no tile flagged as workload");
      return;
    end

    longest = 0;
    longest_register = 0;
    foreach (workload[k]) begin
      serial = workload[k];
      report_tile(serial);
      if (tile_points[serial] != 4096)
        fail($sformatf("workload tile %0d has %0d points, not 4,096", serial, tile_points[serial]));
      if (u_sink.end_cycle.exists(serial)) begin
        if (tile_cycles(serial) > longest)
          longest = tile_cycles(serial);
        if (tile_register_cycles.exists(serial) && tile_register_cycles[serial] > longest_register)
          longest_register = tile_register_cycles[serial];
        if (tile_cycles(serial) > BUDGET)
          budget_miss($sformatf("MISS workload tile %0d took %0d cycles, budget %0d", serial, tile_cycles(serial),
                                BUDGET));
      end
    end
    figure("tile_cycles", longest);
    figure("tile_cycles_register", longest_register);
    figure("workload_tiles", workload.size());
    // the window runs from the first point of the first workload tile to the last result of the last
    if (u_source.first_time.exists(workload[0]) && u_sink.end_time.exists(workload[workload.size() - 1])) begin
      figure("full_load_start_ns", longint'(u_source.first_time[workload[0]]));
      figure("full_load_end_ns", longint'(u_sink.end_time[workload[workload.size() - 1]]));
    end

    // quarter load: one 1,024-point tile in one stripe every full-load period
    period = longest;
    figure("quarter_load_start_ns", longint'($realtime));
    for (int k = 0; k < 2; k++) begin
      start = cycle;
      if (others.size() > k) begin
        case_tile(others[k]);
        tile_submit($sformatf("quarter case %0d", u_cases.tile_index), serial, u_cases.config_at);
        case_expect = 1'b0;
      end else begin
        tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
        stripe_scene(k % 4, 1024);
        tile_submit("quarter load", serial);
      end
      wait_tile(serial);
      check_tile_registers(serial);
      report_tile(serial);
      while (cycle - start < period)
        step();
    end
    figure("quarter_load_end_ns", longint'($realtime));

    // idle: clock running, no tile
    figure("idle_start_ns", longint'($realtime));
    wait_cycles(int'(period));
    figure("idle_end_ns", longint'($realtime));
  endtask

  task test_cases();
    play_file("random", 1'b0);
    play_file("review", 1'b0);
    play_file("findings", 1'b0);
    play_file("review2", 1'b1);
  endtask

  task test_random();
    int serial;
    int previous;
    int points;
    int beats;
    int hold;
    bit busy_reader;
    logic [31:0] value;
    previous = -1;
    busy_reader = 1'b1;

    // register reads that run beside the tiles
    fork
      begin
        while (busy_reader) begin
          wait_cycles(20 + $urandom % 200);
          case ($urandom % 3)
            0: reg_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID during traffic");
            1: reg_read(REG_STATUS, value);
            default: reg_read(REG_TILE_COUNT, value);
          endcase
        end
      end
    join_none

    for (int k = 0; k < 10; k++) begin
      random_streams();
      u_lite.address_delay_max = $urandom % 3;
      u_lite.data_delay_max = $urandom % 3;
      u_lite.bready_percent = 50 + $urandom % 51;
      u_lite.rready_percent = 50 + $urandom % 51;
      case ($urandom % 6)
        0: points = 1 + $urandom % 8;
        1: points = 4096;
        2: points = 4097 + $urandom % 60;
        default: points = 1 + $urandom % 2500;
      endcase
      tile_begin(4'(2 + $urandom % 5), 16'(int'($urandom % 400) - 200), 16'(int'($urandom % 400) - 200),
                 32'($urandom % 600));
      random_scene(points, 1'b1);
      tile_submit($sformatf("random %0d", k), serial);

      // one long ready stall a tile: across its end, in mid-egress, or from a random cycle after tlast
      beats = (tile_points[serial] + 3) / 4;
      hold = 200 + $urandom % 2800;
      if (k % 3 == 0 && beats > 1)
        u_sink.pause_after(serial, beats - 1, hold);
      else if (k % 3 == 2)
        u_sink.pause_after(serial, 1 + $urandom % beats, hold);

      if (previous >= 0) begin
        wait_tile(previous);
        check_tile_registers(previous);
      end
      if (k % 3 == 1 || (k % 3 == 0 && beats == 1)) begin
        while (!u_source.last_cycle.exists(serial) && !tile_finished(serial))
          step();
        wait_cycles($urandom % 1500);
        if (!tile_finished(serial)) begin
          note($sformatf("tile %0d: ready held low %0d cycles from beat %0d", serial, hold, u_sink.beat_index));
          u_sink.stall = hold;
        end
      end
      previous = serial;
    end
    wait_tile(previous);
    check_tile_registers(previous);
    busy_reader = 1'b0;
    wait_cycles(300);
    for (int s = 0; s < next_serial; s++)
      report_tile(s);
  endtask

  // R1 and R2: table entries and counts left from an earlier tile or from reset
  task test_table();
    int serial;
    normal_streams();

    // short first tile straight after the power-up reset
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    cell_point(31, 16, 2, 8);
    cell_point(31, 16, 3, 9);
    cell_point(31, 15, 13, 8);
    cell_point(40, 47, 14, 4);
    cell_point(40, 48, 1, 4);
    cell_point(5, 33, 8, 8);
    run_tile("short first tile", serial);

    // full tile with a seam link in every row of every seam, then a short tile in those cells
    for (int pass = 0; pass < 2; pass++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      for (int seam = 0; seam < 3; seam++)
        for (int row = 0; row < 64; row++) begin
          cell_point(row, seam * 16 + 15, 14, 8);
          cell_point(row, seam * 16 + 16, 1, 8);
        end
      for (int stripe = 0; stripe < 4; stripe++)
        fill_isolated(stripe, stripe == 0 || stripe == 3 ? 960 : 896, 0, 62, 2, 12);
      run_tile("full tile with seam unions", serial);
      report_tile(serial);

      if (pass == 1)
        core_reset();
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      cell_point(31, 16, 8, 8);
      cell_point(31, 16, 9, 8);
      cell_point(31, 16, 8, 9);
      for (int row = 0; row < 64; row += 9) begin
        cell_point(row, 32, 8, 8);
        cell_point(row, 48, 8, 8);
      end
      run_tile(pass == 0 ? "short tile after a full tile" : "short tile after reset", serial);
    end

    // points cycling over four touching cells in every stripe
    tile_begin(4'd4, 16'd0, 16'd0, 32'd400);
    for (int k = 0; k < 4096; k++)
      cell_point(7, (k % 4) * 16 + (k / 4) % 4, 8, 8);
    run_tile("count carry every cycle", serial);
    report_tile(serial);

    // dense cell, then a single point in the same cell
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int k = 0; k < 300; k++)
      cell_point(10, 5, $urandom % 16, $urandom % 16);
    cell_point(10, 6, 8, 8);
    cell_point(11, 5, 8, 8);
    run_tile("dense cell", serial);
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    cell_point(10, 5, 15, 8);
    cell_point(10, 6, 0, 8);
    cell_point(11, 5, 8, 14);
    cell_point(9, 4, 8, 8);
    run_tile("single point in the former dense cell", serial);

    // the root of a label in every entry position of both table macros
    tile_begin(4'd4, 16'd0, 16'd0, 32'd4);
    bars();
    run_tile("bars across the seams", serial);
    report_tile(serial);

    // On every seam, the west cell of row 10 and a west chain from column 14 of row 10 to the edge
    // of row 17 pair with one east chain, by SE' and E' seven rows apart. The second pair finds the
    // east label's root without a read, and that root becomes a child of the chain's lower label,
    // so the table must read the root's word before it writes it. The other entries of that word
    // hold arrival tags and labels that later results need.
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int seam = 0; seam < 3; seam++)
      known_root(seam, 10, 7);
    fill_isolated(0, 960, 30, 62, 0, 12);
    run_tile("known root rewritten by the next pair of its seam", serial);
    report_tile(serial);

    // The last east row that each merge asked for in one tile is the row of its first link in the
    // next, where the east cell now takes the label of the cell above it, so an answer kept from the
    // tile before would unite the wrong label.
    for (int pass = 0; pass < 2; pass++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      for (int seam = 0; seam < 3; seam++) begin
        cell_point(20, seam * 16 + 15, 15, 8);
        cell_point(20, seam * 16 + 16, 0, 8);
        if (pass == 1) begin
          cell_point(20, seam * 16 + 16, 8, 1);
          cell_point(19, seam * 16 + 16, 8, 14);
        end
      end
      run_tile(pass == 0 ? "east row 20 asked last" : "east row 20 asked first, its label from row 19", serial);
      report_tile(serial);
    end

    // two answers taken in one cycle, with the first in each column from 0 to 13
    tile_begin(4'd4, 16'd0, 16'd0, 32'd4);
    for (int row = 0; row < 62; row += 3)
      two_answers_in_a_row(row, (row / 3) % 14);
    run_tile("two answers taken together", serial);
    report_tile(serial);

    play_file("carry", 1'b0);
  endtask

  // R3 and R6: lattice, zigzag seams and dense touching cells, with their cycle counts
  task test_seams();
    int serial;
    int kind;
    // a row with bit k clear for each k, and its partner with bit k set
    int count_row [6] = '{0, 4, 8, 16, 32, 1};
    longint edge_cycles [2];
    longint direction_cycles [3];
    normal_streams();

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    lattice();
    run_tile("lattice", serial);
    report_tile(serial, "lattice_tile_cycles");
    check_budget(serial);

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    zigzag_seams();
    run_tile("zigzag seams", serial);
    report_tile(serial, "zigzag_tile_cycles");
    check_budget(serial);

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    unlinked_pair(20, 5, 45);
    fill_isolated(0, 934, 30, 62, 0, 14);
    for (int stripe = 1; stripe < 4; stripe++)
      fill_isolated(stripe, 1024, 0, 62, 0, 14);
    run_tile("two touching 45-point cells", serial);
    report_tile(serial, "dense_pair_tile_cycles");
    check_budget(serial);

    // two 500-point cells linked near their border, and a dense pair across a seam
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int k = 0; k < 500; k++) begin
      cell_point(30, 5, 12 + $urandom % 4, $urandom % 16);
      cell_point(30, 6, $urandom % 4, $urandom % 16);
    end
    unlinked_pair(12, 15, 20);
    fill_isolated(1, 980, 20, 62, 2, 14);
    fill_isolated(2, 1024, 0, 62, 0, 14);
    fill_isolated(3, 1024, 0, 62, 0, 14);
    run_tile("two touching 500-point cells", serial);
    report_tile(serial, "dense_cell_tile_cycles");
    check_budget(serial);

    // more pairs than the conditions allow, so only the IDs are checked
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    second_chunk_jobs();
    run_tile("hits on the second chunk of eight-point inner lists", serial);
    report_tile(serial);

    // combs: in every column labels arrive from one neighbour alone, in each of the eight directions,
    // with the roots on rows 4t in the first tile and 4t + 3 in the second
    for (int tile = 0; tile < 2; tile++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd4);
      for (int stripe = 0; stripe < 4; stripe++)
        for (int slot = 0; slot < 12; slot++) begin
          kind = (slot + 3 * stripe + 5 * tile) % 12;
          comb(stripe, 4 * slot + 3 * tile, kind < 6, kind % 3 - 1, (kind / 3) % 2);
        end
      run_tile($sformatf("combs %0d", tile), serial);
      report_tile(serial);
    end

    // east counts: with any bit of the row number stuck at 0 (first tile) or at 1 (second), a lone
    // point's count would land on a test row of the same seam
    for (int tile = 0; tile < 2; tile++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd9);
      for (int bit_index = 0; bit_index < 6; bit_index++)
        count_test(bit_index / 2, count_row[bit_index] + (tile == 0 ? 0 : 1 << bit_index), 280);
      for (int bit_index = 0; bit_index < 6; bit_index++)
        cell_point(count_row[bit_index] + (tile == 0 ? 1 << bit_index : 0), bit_index / 2 * 16 + 16, 12, 8);
      fill_isolated(0, 800, 20, 62, 2, 12);
      fill_isolated(3, 800, 20, 62, 2, 12);
      run_tile($sformatf("east counts, row bits stuck at %0d", tile), serial);
      report_tile(serial);
      check_budget(serial);
    end

    // lists across every seam in each of its three directions
    tile_begin(4'd4, 16'd0, 16'd0, 32'd4);
    seam_directions();
    run_tile("seam directions", serial);

    // A two-point cell against a 160-point cell across one seam, with no pair in range, is one job
    // whose inner list is the west cell, so it takes as long in each of the three seam directions.
    // The east cell's row moves by one, which the row scans may see, so 16 cycles are allowed; taking
    // the east list as the inner one moves the tile time by a hundred cycles or more.
    for (int seam = 0; seam < 3; seam++) begin
      for (int direction = -1; direction <= 1; direction++) begin
        tile_begin(4'd4, 16'd0, 16'd0, 32'd9);
        cell_point(30, seam * 16 + 15, 2, 8);
        cell_point(30, seam * 16 + 15, 4, 8);
        for (int k = 0; k < 160; k++)
          cell_point(30 + direction, seam * 16 + 16, 8 + k % 8, (5 * k) % 16);
        run_tile($sformatf("long east list, seam %0d, direction %0d", seam, direction), serial);
        direction_cycles[direction + 1] = tile_cycles(serial);
      end
      if (direction_cycles[0] > direction_cycles[1] + 16 || direction_cycles[1] > direction_cycles[0] + 16 ||
          direction_cycles[2] > direction_cycles[1] + 16 || direction_cycles[1] > direction_cycles[2] + 16)
        fail($sformatf("long east list at seam %0d took %0d (NE'), %0d (E') and %0d (SE') cycles", seam,
                       direction_cycles[0], direction_cycles[1], direction_cycles[2]));
    end

    // lone cells on the west edge of stripes 1 to 3 have no seam link, so they bring no root query
    // and take as many cycles as the same cells one column further east
    for (int shift = 0; shift < 2; shift++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      for (int stripe = 1; stripe < 4; stripe++)
        for (int row = 0; row < 64; row += 2)
          cell_point(row, stripe * 16 + shift, 8, 8);
      run_tile(shift == 0 ? "lone cells on west edges" : "lone cells one column east", serial);
      report_tile(serial);
      edge_cycles[shift] = tile_cycles(serial);
    end
    if (edge_cycles[0] != edge_cycles[1])
      fail($sformatf("lone cells took %0d cycles on the west edges and %0d one column east", edge_cycles[0],
                     edge_cycles[1]));

    play_file("dense", 1'b1);
    play_file("seam_lists", 1'b1);

    served_lists_in_pieces();
    seam_jobs_in_order();
  endtask

  // Served lists in counted pieces. Stripe 0 holds no point, so it sends no list request, and in the
  // stripe bench the bench asks stripe 1 for the lists of eight of its column-0 cells (1 to 14
  // points) in pieces of 1 to 4 points and whole rests, each resumed from the slot that the last
  // piece named (west_requests). A 40 by 40 job with no close pair keeps PAIRS going for about
  // 1,600 cycles meanwhile. The port monitor holds every piece to its count or the list end.
  task served_lists_in_pieces();
    int serial;
    int rows [$] = '{1, 3, 5, 7, 9, 11, 13, 15};
    int lengths [$] = '{9, 6, 2, 1, 12, 5, 14, 3};
    int counts [$] = '{3, 4, 1, 2, 0, 4, 2};
    tile_begin(4'd4, 16'd0, 16'd0, 32'd9);
    for (int k = 0; k < rows.size(); k++)
      for (int p = 0; p < lengths[k]; p++)
        cell_point(rows[k], 16, 2 + p % 12, (7 * p) % 16, p);
    for (int p = 0; p < 40; p++) begin
      cell_point(40, 20, $urandom % 4, $urandom % 16);
      cell_point(40, 21, 12 + $urandom % 4, $urandom % 16);
    end
`ifdef STRIPE_BENCH
    // +bench_fault=west_lengths states one list a point longer, to see the count check fail
    if (bench_fault == "west_lengths")
      lengths[0]++;
    west_busy = 1'b1;
    fork
      begin
        west_requests(rows, lengths, counts);
        west_busy = 1'b0;
      end
    join_none
`endif
    run_tile("served lists in counted pieces", serial);
    report_tile(serial);
`ifdef STRIPE_BENCH
    while (west_busy)
      step();
`endif
  endtask

  // Seam jobs in order. Column 15 of stripe 1 holds two points in rows 0 to 47 and column 0 of
  // stripe 2 two points in rows 0 to 48, all more than the link distance apart, so every seam job
  // is short and tests all four of its pairs. By the specification (Pair test), the scheduler forms
  // a row's jobs with E', SE' and NE' of column 15 last, one job a cycle; a short job's stream is
  // requested as soon as the job is in its start buffer; the start buffers are served oldest first;
  // only slots' requests go before them and no job here takes a slot; and a list of two points is
  // never taken from the last one-point lists delivered. So in the stripe bench stripe 1's east
  // requests must name east rows r, r + 1 and r - 1 for each row r in turn (row -1 left out).
  // The first four requests also have fixed spacing. The jobs of rows 0 and 1 are S, E', SE' and
  // S, E', SE', NE' (column 15's S job joins it to the next row and tests local lists); one job goes
  // out a cycle, a row change costs no cycle once the next row's label rows are held (which the
  // first row's S job already needed), each short job enters its start buffer a fixed time after it
  // goes out and requests its stream then, and four streams may be open. The first four requests,
  // for E' and SE' of row 0 and E' and SE' of row 1, therefore go out 0, 1, 3 and 4 cycles after the
  // first. The fifth waits for a stream to end: four are open and the lane stops asking until the
  // first one's last point is in its start buffer (Start buffer cycles at the ports).
  // Every request, the fifth and later ones too, is held to its cycle by the start buffer schedule
  // (sb_check), a model of the Pair test rules that takes the neighbour's beats as they come. Its
  // scope holds here: every list has two points, no two points lie closer than 8 against a link
  // distance of 3 (squared threshold 9), so no job hits; stripe 0 is empty, so no west
  // request reads stripe 1's banks; and stripe 1 has no other job to form. From the third row on the
  // eight start buffers are full, and a job enters only in the cycle in which another issues its
  // last pair. Each row brings 16 pairs (S of column 15 with its two local lists, and E', SE' and NE'),
  // so at one pair a cycle the rows settle to 16 cycles each, and which buffer frees in which cycle
  // follows from the order in which the ready jobs issue: oldest first, a job with a pair in the
  // pipeline's first three stages passed over while another ready job has none there. In the model
  // a job can issue from the second cycle after its start walkers' last reads and from the third
  // cycle after its stream's last beat at the east port, whichever is later.
  task seam_jobs_in_order();
    int serial;
    tile_begin(4'd4, 16'd0, 16'd0, 32'd9);
    for (int row = 0; row < 48; row++) begin
      cell_point(row, 31, 0, 3);
      cell_point(row, 31, 1, 11);
    end
    for (int row = 0; row < 49; row++) begin
      cell_point(row, 32, 15, 4);
      cell_point(row, 32, 14, 12);
    end
`ifdef STRIPE_BENCH
    east_order_expected.delete();
    for (int row = 0; row < 48; row++) begin
      east_order_expected.push_back(row);
      east_order_expected.push_back(row + 1);
      if (row > 0)
        east_order_expected.push_back(row - 1);
    end
    // +bench_fault=east_order swaps two expected rows, to see the check fail on a wrong expectation
    if (bench_fault == "east_order") begin
      east_order_expected.insert(5, east_order_expected[6]);
      east_order_expected.delete(7);
    end
    east_order_seen = 0;
    east_order_wrong = 0;
    east_order_on = 1'b1;
    sb_begin();
`endif
    run_tile("short seam jobs in order", serial);
    report_tile(serial);
`ifdef STRIPE_BENCH
    east_order_on = 1'b0;
    if (east_order_expected.size() != 0)
      fail($sformatf("east requests in seam job order: %0d requests seen, %0d expected ones missing",
                     east_order_seen, east_order_expected.size()));
    else
      note($sformatf("east requests in seam job order: %0d requests, %0d out of order", east_order_seen,
                     east_order_wrong));
    if (east_order_seen >= 4 &&
        (east_order_cycle[1] - east_order_cycle[0] != 1 || east_order_cycle[2] - east_order_cycle[0] != 3 ||
         east_order_cycle[3] - east_order_cycle[0] != 4))
      fail($sformatf("east requests in seam job order: the first four went out %0d, %0d and %0d cycles after the first, expected 1, 3 and 4",
                     east_order_cycle[1] - east_order_cycle[0], east_order_cycle[2] - east_order_cycle[0],
                     east_order_cycle[3] - east_order_cycle[0]));
    sb_check("short seam jobs in order");
`endif
  endtask

  // R3 worst case: zigzag seams with eight sweeps and 2,025 boundary pairs in full tile
  task test_seam_budget();
    int serial;
    int used [4];
    normal_streams();
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    zigzag_seams();
    for (int stripe = 0; stripe < 4; stripe++) begin
      chain_of_eight(stripe, 40, 2);
      unlinked_pair(20, stripe * 16 + 5, 41);
      used[stripe] = (stripe == 0 || stripe == 3 ? 64 : 128) + 16 + 82;
      fill_isolated(stripe, 1024 - used[stripe], 44, 62, 2, 12);
    end
    run_tile("zigzag seams, eight sweeps, 2,025 pairs", serial);
    report_tile(serial, "zigzag_full_tile_cycles");
    check_budget(serial);

    play_file("lattice", 1'b1);
  endtask

  // every tile of a bound file, each with its figure and its lengths as the ports show them
  task play_bound_file(input string name, input string figures [$]);
    bit ok;
    int workload [$];
    int others [$];
    int first;
    normal_streams();
    load_cases(name, ok);
    if (!ok)
      return;
    if (u_cases.tiles != figures.size())
      fail($sformatf("%s: the case file holds %0d tiles, not %0d", name, u_cases.tiles, figures.size()));
    first = next_serial;
    play_cases(1'b0, workload, others);
    for (int serial = first; serial < next_serial; serial++) begin
      report_tile(serial, serial - first < figures.size() ? figures[serial - first] : "");
      // ingest, the work between the streams and egress; the phases inside need the sequencer's phase
      if (u_source.last_cycle.exists(serial) && u_sink.first_cycle.exists(serial) && u_sink.end_cycle.exists(serial))
        note($sformatf("tile %0d: ingest %0d cycles from first to last point, %0d from last point to first result, egress %0d from first to last result",
                       serial, u_source.last_cycle[serial] - u_source.first_cycle[serial] + 1,
                       u_sink.first_cycle[serial] - u_source.last_cycle[serial],
                       u_sink.end_cycle[serial] - u_sink.first_cycle[serial] + 1));
      check_budget(serial);
    end
  endtask

  // every worst case of the cycle bound: the seam tiles, the tiles of the bound itself and those of the
  // budget review. The seam tiles run here too because the bench may have no more than twelve runs.
  task test_budget();
    test_seam_budget();
    play_bound_file("budget", '{"short_list_tile_cycles", "root_query_tile_cycles", "largest_cell_tile_cycles"});
    play_bound_file("bound", '{"stripe_cell_tile_cycles", "deferred_cells_tile_cycles", "long_inner_tile_cycles",
                               "long_inner_seam_tile_cycles", "seam_row_end_tile_cycles"});
    play_bound_file("reading", '{"late_seam_pairs_tile_cycles", "seam_streams_tile_cycles", "flagged_cell_tile_cycles",
                                 "relinked_seam_tile_cycles"});
    play_bound_file("probe", '{"bank_band_tile_cycles", "early_hit_tile_cycles", "late_job_tile_cycles",
                               "early_hit_job_tile_cycles"});
  endtask

  // R4: reset with every gate closed, and a stripe left empty after a tile on its edges
  task test_gates();
    int serial;
    normal_streams();

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int row = 8; row < 24; row++) begin
      cell_point(row, 16, 1, 8);
      cell_point(row, 31, 14, 8);
      cell_point(row, 0, 8, 8);
      cell_point(row, 63, 8, 8);
    end
    cell_point(40, 40, 8, 8);
    run_tile("points on the edges of stripe 1", serial);

    // stripe 1 empty: stale column 16 or 31 state would join these
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int row = 9; row < 24; row += 2) begin
      cell_point(row, 15, 15, 8);
      cell_point(row, 32, 0, 8);
    end
    cell_point(40, 40, 8, 8);
    run_tile("stripe 1 empty", serial);

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int row = 9; row < 24; row += 2) begin
      cell_point(row, 15, 15, 8);
      cell_point(row, 48, 0, 8);
      cell_point(row, 47, 15, 8);
    end
    run_tile("stripes 0 and 2 edges, stripe 1 empty again", serial);

    // every gate closed, then reset
    wait_cycles(200);
    core_reset();
    expect_reset_values("after reset with the gates closed");
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    random_scene(600, 1'b0);
    run_tile("all stripes after reset with the gates closed", serial);

    // reset while an inactive stripe's gate is closed in mid-tile
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int k = 0; k < 300; k++)
      cell_point($urandom % 64, $urandom % 32, $urandom % 16, $urandom % 16);
    tile_submit("stripes 2 and 3 inactive, reset in mid-tile", serial);
    wait_first_beat(serial, 300);
    wait_cycles(250);
    core_reset();
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    random_scene(800, 1'b0);
    run_tile("all stripes after a mid-tile reset", serial);
  endtask

  // rst_n alone in mid-traffic, with an access in the first cycle after it
  task reset_then_access(input string what);
    int serial;
    logic [31:0] value;
    tile_begin(4'd4, 16'd0, 16'd0, 32'd0);
    random_scene(200, 1'b0);
    fork
      tile_submit({"first tile after ", what}, serial);
      begin
        reg_read(REG_CELL_SHIFT, value);
        if (value[3:0] !== 4'd4)
          fail($sformatf("%s: first read after reset gives CELL_SHIFT %h", what, value));
        expect_core_reset_values({"after ", what});
      end
    join
    wait_tile(serial);
    check_tile_registers(serial);
    expect_reset_values({"after ", what});
  endtask

  // the power-up reset is judged by the port rules of clu_tb; a tile shows the block working after it
  task test_power_up();
    int serial;
    two_points();
    run_tile("two points after the power-up", serial);
  endtask

  task test_reset_core();
    int serial;
    int beats;
    longint start;
    longint first_result;
    longint repeat_cycles [2];
    u_sink.reset_ready = 1'b1;

    // in ingest, with the stream stalling
    u_source.stall_percent = 50;
    tile_begin(4'd5, -16'sd40, 16'd20, 32'd300);
    random_scene(1500, 1'b0);
    reg_write(REG_CTRL, 32'h1);
    tile_submit("reset in ingest", serial);
    wait_first_beat(serial, 700);
    core_reset();
    normal_streams();
    if (u_sink.beats_total != 0)
      fail("result beats from a tile cut by reset");
    reset_then_access("reset in ingest");

    // after tlast, while the stripes work
    tile_begin(4'd4, 16'd0, 16'd0, 32'd200);
    random_scene(2000, 1'b0);
    tile_submit("reset while processing", serial);
    wait_first_beat(serial, 2000);
    wait_cycles(700);
    core_reset();
    reset_then_access("reset while processing");

    // in egress, after part of the results went out
    u_sink.ready_percent = 30;
    tile_begin(4'd4, 16'd0, 16'd0, 32'd200);
    random_scene(3000, 1'b0);
    beats = u_sink.beats_total;
    tile_submit("reset in egress", serial);
    while (u_sink.beats_total - beats < 200 && !tile_finished(serial))
      step();
    core_reset();
    normal_streams();
    reset_then_access("reset in egress");

    // The beat that moves at the last edge before rst_n falls belongs to the tile and is checked,
    // and a beat still offered at the edge that samples rst_n low is discarded. The second tile
    // ends at that last edge, so the reset follows a finished tile.
    for (int k = 0; k < 2; k++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd200);
      random_scene(400, 1'b0);
      beats = u_sink.beats_total;
      tile_submit(k == 0 ? "reset after a result beat" : "reset after the last result beat", serial);
      while (k == 0 ? u_sink.beats_total - beats < 40 : !tile_finished(serial))
        step();
      core_reset_now();
      reset_then_access(k == 0 ? "reset after a result beat" : "reset after the last result beat");
    end

    // in ID fill, while stripe 0's walkers hold queued cells: a walker left busy by the reset would
    // write stale IDs over the next tile's points. The reset is timed back from the tile's own first
    // result beat, so that it moves across the whole phase.
    tile_begin(4'd4, 16'd0, 16'd0, 32'd0);
    interleaved_cells(0, 60);
    tile_submit("interleaved cells", serial);
    while (!u_source.last_cycle.exists(serial) && !tile_finished(serial))
      step();
    start = cycle;
    beats = u_sink.beats_total;
    while (u_sink.beats_total == beats && !tile_finished(serial))
      step();
    first_result = cycle - start;
    wait_tile(serial);
    check_tile_registers(serial);
    note($sformatf("interleaved cells: first result %0d cycles after tlast", first_result));
    for (int lead = 50; lead <= 950; lead += 100) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd0);
      interleaved_cells(0, 60);
      tile_submit($sformatf("reset %0d cycles before the first result", lead), serial);
      while (!u_source.last_cycle.exists(serial) && !tile_finished(serial))
        step();
      wait_cycles(first_result - lead);
      core_reset();
      tile_begin(4'd4, 16'd0, 16'd0, 32'd0);
      interleaved_cells(0, 60);
      run_tile($sformatf("interleaved cells after a reset %0d cycles before the first result", lead), serial);
    end

    // a tile takes as many cycles straight after a reset as after another tile
    core_reset();
    for (int k = 0; k < 2; k++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      lattice();
      run_tile(k == 0 ? "lattice straight after a reset" : "lattice after a lattice", serial);
      report_tile(serial);
      repeat_cycles[k] = tile_cycles(serial);
    end
    if (repeat_cycles[0] != repeat_cycles[1])
      fail($sformatf("lattice took %0d cycles straight after a reset and %0d after another tile",
                     repeat_cycles[0], repeat_cycles[1]));

    owed_responses(0);
    owed_responses(4);

    // during register transfers
    for (int offset = 0; offset < 6; offset++) begin
      fork
        reg_try_write(REG_THRESH_SQ, 32'h1234);
        begin
          wait_cycles(offset);
          core_reset();
        end
      join
      reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'h0, $sformatf("THRESH_SQ after reset at offset %0d", offset));
    end

    // random moments in random tiles
    for (int k = 0; k < 3; k++) begin
      random_streams();
      tile_begin(4'd4, 16'd0, 16'd0, 32'($urandom % 300));
      random_scene(500 + $urandom % 2000, 1'b0);
      tile_submit("reset at a random moment", serial);
      wait_cycles(100 + $urandom % 6000);
      core_reset();
      normal_streams();
      reset_then_access("reset at a random moment");
    end

    // In egress while ready is held low, so that a beat waits in the port and another behind it.
    // Ready rises in the first cycle after the reset, then stays low across it into the next tile.
    for (int k = 0; k < 2; k++) begin
      u_sink.reset_ready = (k == 0);
      tile_begin(4'd4, 16'd0, 16'd0, 32'd200);
      random_scene(1000, 1'b0);
      beats = u_sink.beats_total;
      tile_submit(k == 0 ? "reset while ready is held low" : "reset inside a ready stall", serial);
      u_sink.pause_after(serial, 50, 600);
      while (u_sink.beats_total - beats < 50 && !tile_finished(serial))
        step();
      wait_cycles(40);
      core_reset();
      reset_then_access(k == 0 ? "reset while ready is held low" : "reset inside a ready stall");
    end
  endtask

  // A read of ID and a write of CTRL are accepted and their responses wait on bready and rready low.
  // rst_n alone then falls for its minimum length, and both readies rise at its release or after the
  // given number of lite edges. Each transfer must get exactly one response after the reset, the read
  // the value at its accepting edge, and the lite master fails bvalid, rvalid or rdata changing at a
  // lite edge without a handshake.
  task owed_responses(input int held_edges);
    bit write_ok;
    bit read_ok;
    bit shown;
    logic [31:0] value;
    longint start;
    u_lite.hold_responses = 1'b1;
    ctrl_writes_in_flight++;
    fork
      u_lite.write(REG_CTRL, 32'h1, 4'hF, write_ok);
      u_lite.read(REG_ID, value, read_ok);
      begin
        start = cycle;
        while (!(u_lite.waiting_b && u_lite.waiting_r) && cycle - start < 100)
          step();
        shown = u_lite.waiting_b && u_lite.waiting_r;
        if (!shown)
          fail("owed responses: the write and the read were not both waiting for their responses");
        step();
        core_reset_begin();
        repeat (CORE_RESET_CYCLES) step();
        rst_n = 1'b1;
        if (held_edges == 0) begin
          u_lite.hold_responses = 1'b0;
          u_lite.bready = 1'b1;
          u_lite.rready = 1'b1;
        end else begin
          // the master drives the readies for the next lite edge after this one
          repeat (held_edges) lite_step();
          u_lite.hold_responses = 1'b0;
        end
      end
    join
    ctrl_writes_in_flight--;
    if (!write_ok)
      fail("owed responses: the write of CTRL accepted before the core reset got no response");
    if (!read_ok)
      fail("owed responses: the read of ID accepted before the core reset got no response");
    else if (value !== ID_VALUE)
      fail($sformatf("owed responses: the read of ID accepted before the core reset gives %h", value));
    wait_cycles(8);
    reg_expect(REG_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after a core reset that followed its write");
  endtask

  // A tile whose last result beat moves while s_axil_aresetn alone is low sets DONE at the release
  // and is counted in TILE_COUNT, also when two tiles end in one reset. A core reset inside the
  // register reset clears both, and so does a core reset after a tile end.
  task done_in_register_reset();
    int serial;
    longint fell;
    longint rose;
    longint start;
    u_sink.reset_ready = 1'b0;
    normal_streams();

    // the result beat waits at the port while the reset begins, then moves 5 lite cycles into it
    two_points();
    tile_submit("tile ending in a register reset", serial);
    while (!u_source.last_cycle.exists(serial) && !tile_finished(serial))
      step();
    u_sink.hold_ready = 1'b1;
    start = cycle;
    while (m_axis_tvalid !== 1'b1 && cycle - start < 20000)
      step();
    lite_step();
    s_axil_aresetn = 1'b0;
    forget_config();
    fell = u_sink.cycle;
    repeat (5) lite_step();
    u_sink.hold_ready = 1'b0;
    repeat (5) lite_step();
    s_axil_aresetn = 1'b1;
    rose = u_sink.cycle;
    wait_tile(serial);
    if (!(u_sink.end_cycle.exists(serial) && u_sink.end_cycle[serial] > fell &&
          u_sink.end_cycle[serial] < rose))
      fail("DONE in a register reset: the tile did not end inside the reset");
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h3, 32'h2, "STATUS after a tile that ended in a register reset");
    reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, tile_ordinal(serial),
               "TILE_COUNT after a tile that ended in a register reset");
    reg_write(REG_STATUS, 32'h2);

    // two tiles in one long register reset
    lite_step();
    s_axil_aresetn = 1'b0;
    forget_config();
    for (int k = 0; k < 2; k++) begin
      two_points();
      tile_submit($sformatf("tile %0d of two in one register reset", k), serial);
      wait_tile(serial);
    end
    repeat (LITE_RESET_CYCLES) lite_step();
    s_axil_aresetn = 1'b1;
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h3, 32'h2, "STATUS after two tiles that ended in one register reset");
    reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, tile_ordinal(serial),
               "TILE_COUNT after two tiles in one register reset");
    reg_write(REG_STATUS, 32'h2);

    // a core reset after the tile's end, inside the register reset
    lite_step();
    s_axil_aresetn = 1'b0;
    forget_config();
    two_points();
    tile_submit("tile ending before a core reset inside a register reset", serial);
    wait_tile(serial);
    wait_cycles(10);
    core_reset();
    repeat (LITE_RESET_CYCLES) lite_step();
    s_axil_aresetn = 1'b1;
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after a core reset inside a register reset");
    reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, 32'h0, "TILE_COUNT after a core reset inside a register reset");

    // a core reset alone after a tile's end, with irq high until its first edge
    two_points();
    tile_submit("tile ending before a core reset", serial);
    wait_tile(serial);
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h3, 32'h2, "STATUS after a tile");
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with DONE and IRQ_EN set before a core reset");
    core_reset();
    reg_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after a core reset that followed a tile's end");
    u_sink.reset_ready = 1'b1;
  endtask

  task test_reset_lite();
    int serial;
    int beats_before;
    u_sink.reset_ready = 1'b1;

    // registers return to reset values while the tile finishes on its shadow copy
    tile_begin(4'd5, -16'sd100, 16'd60, 32'd400);
    random_scene(2500, 1'b0);
    reg_write(REG_CTRL, 32'h1);
    u_source.stall_percent = 30;
    tile_submit("lite reset in ingest", serial);
    wait_first_beat(serial, 1000);
    lite_reset();
    reg_expect(REG_CELL_SHIFT, 32'hF, 32'h4, "first read after s_axil_aresetn");
    expect_reset_values("after s_axil_aresetn in ingest");
    wait_tile(serial);
    normal_streams();
    check_tile_registers(serial);
    report_tile(serial);

    // the next tile takes the reset values
    tile_begin(4'd4, 16'd0, 16'd0, 32'd0);
    random_scene(700, 1'b0);
    run_tile("tile after lite reset", serial);

    // lite reset in egress
    tile_begin(4'd3, 16'd5, -16'sd7, 32'd50);
    random_scene(2000, 1'b0);
    u_sink.ready_percent = 40;
    beats_before = u_sink.beats_total;
    tile_submit("lite reset in egress", serial);
    while (u_sink.beats_total - beats_before < 200 && !tile_finished(serial))
      step();
    lite_reset();
    expect_reset_values("after s_axil_aresetn in egress");
    wait_tile(serial);
    normal_streams();
    check_tile_registers(serial);

    // during register transfers, an access at the first edge after
    for (int offset = 0; offset < 8; offset++) begin
      u_lite.address_delay_max = offset % 3;
      u_lite.data_delay_max = (offset + 1) % 3;
      fork
        reg_try_write(REG_ORIGIN_X, 32'h00005555);
        begin
          wait_cycles(offset);
          lite_reset();
        end
      join
      reg_expect(REG_ORIGIN_X, 32'hFFFF, 32'h0, $sformatf("ORIGIN_X after lite reset at offset %0d", offset));
    end
    u_lite.address_delay_max = 0;
    u_lite.data_delay_max = 0;

    tile_begin(4'd4, 16'd0, 16'd0, 32'd0);
    random_scene(300, 1'b0);
    lite_reset();
    run_tile("tile straight after a lite reset", serial);

    done_in_register_reset();
  endtask

  task test_reset_both();
    int serial;
    bit read_ok;
    logic [31:0] read_value;
    u_sink.reset_ready = 1'b1;

    // both at their minimum, in mid-tile
    tile_begin(4'd4, 16'd0, 16'd0, 32'd150);
    random_scene(1500, 1'b0);
    tile_submit("both resets in mid-tile", serial);
    wait_first_beat(serial, 1200);
    both_reset();
    reset_then_access("both resets");

    // rst_n in each cycle of a write and a read, then both resets the same way; a read that is
    // answered was accepted before the reset and gives the value at that edge
    for (int mode = 0; mode < 2; mode++)
      for (int offset = 0; offset < 12; offset++) begin
        reg_write(REG_THRESH_SQ, 32'hA5A5);
        fork
          reg_try_write(REG_ORIGIN_Y, 32'h0000_0F0F);
          u_lite.read(REG_THRESH_SQ, read_value, read_ok);
          begin
            wait_cycles(offset);
            if (mode == 0)
              core_reset();
            else
              both_reset();
          end
        join
        if (read_ok && read_value !== 32'hA5A5)
          fail($sformatf("THRESH_SQ read across reset mode %0d offset %0d gives %h", mode, offset, read_value));
        reg_expect(REG_ORIGIN_Y, 32'hFFFF, 32'h0, $sformatf("ORIGIN_Y after reset mode %0d offset %0d", mode, offset));
        reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'h0, $sformatf("THRESH_SQ after reset mode %0d offset %0d", mode, offset));
      end

    // lite reset starting before, with and after the core reset
    for (int shift = -6; shift <= 6; shift += 3) begin
      fork
        begin
          if (shift > 0)
            wait_cycles(shift);
          core_reset();
        end
        begin
          if (shift < 0)
            wait_cycles(-shift);
          lite_reset();
        end
      join
      expect_reset_values($sformatf("after resets %0d cycles apart", shift));
    end

    tile_begin(4'd4, 16'd0, 16'd0, 32'd150);
    random_scene(900, 1'b0);
    run_tile("tile after the reset sweep", serial);
  endtask

  // long stalls, overflow, full stripes, unbinned points and extreme coordinates
  task test_streams();
    int serial;
    int points;

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int k = 0; k < 4133; k++)
      cell_point($urandom % 64, $urandom % 64, $urandom % 16, $urandom % 16);
    run_tile("4,133 points", serial);

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int k = 0; k < 1100; k++)
      cell_point($urandom % 64, $urandom % 16, $urandom % 16, $urandom % 16);
    for (int k = 0; k < 300; k++)
      cell_point($urandom % 64, 16 + $urandom % 48, $urandom % 16, $urandom % 16);
    run_tile("stripe 0 over 1,024", serial);

    // 17-bit differences near the ends of the coordinate range
    tile_begin(4'd10, 16'h8000, 16'h8000, 32'd1000000);
    point(32767, 32767);
    point(32767, -32768);
    point(-32768, -32768);
    point(-32768, 32767);
    point(32000, 31999);
    point(0, 0);
    for (int k = 0; k < 100; k++)
      point(int'($urandom % 65536) - 32768, int'($urandom % 65536) - 32768);
    run_tile("extreme coordinates, origin -32768", serial);
    tile_begin(4'd0, 16'h7FFF, 16'h7FFF, 32'd4);
    point(-32768, -32768);
    point(32767, 32767);
    point(32767, 32766);
    point(32767 - 63, 32767 - 63);
    run_tile("extreme coordinates, origin 32767", serial);
    tile_begin(4'd15, 16'd0, 16'd0, 32'hFFFFFFFF);
    for (int k = 0; k < 50; k++)
      point(int'($urandom % 65536) - 32768, int'($urandom % 65536) - 32768, int'($urandom % 65536) - 32768);
    run_tile("cell shift 15", serial);

    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    for (int k = 0; k < 40; k++)
      point(-1 - $urandom % 100, $urandom % 1024);
    for (int k = 0; k < 5; k++)
      point(1024 + $urandom % 100, $urandom % 1024);
    run_tile("every point unbinned", serial);

    for (int points = 1; points <= 5; points++) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      random_scene(points, 1'b1);
      run_tile($sformatf("%0d points", points), serial);
    end

    // long stalls on both streams
    u_source.long_stall_permille = 3;
    u_source.long_stall_min = 500;
    u_source.long_stall_max = 3000;
    u_source.stall_percent = 20;
    u_sink.long_stall_permille = 20;
    u_sink.long_stall_min = 500;
    u_sink.long_stall_max = 3000;
    u_sink.ready_percent = 70;
    tile_begin(4'd4, 16'd0, 16'd0, 32'd150);
    random_scene(1200, 1'b1);
    run_tile("long stalls on both streams", serial);
    report_tile(serial);

    // result stream held for over 65,535 cycles, so TILE_CYCLES saturates
    normal_streams();
    tile_begin(4'd4, 16'd0, 16'd0, 32'd150);
    random_scene(64, 1'b0);
    u_sink.long_stall_min = 66000;
    u_sink.long_stall_max = 66000;
    u_sink.stall = 66000;
    run_tile("result stream held 66,000 cycles", serial);
    report_tile(serial);
    normal_streams();

    // ready toggling every cycle through a full tile, then short tiles ending on each lane of the
    // last beat, each sent twice with its beats a cycle apart against the toggle
    u_sink.toggle_ready = 1'b1;
    tile_begin(4'd4, 16'd0, 16'd0, 32'd150);
    random_scene(4096, 1'b0);
    run_tile("4,096 points, ready toggling", serial);
    for (int size = 0; size < 8; size++)
      for (int phase = 0; phase < 2; phase++) begin
        points = size < 4 ? size + 1 : size + 9;
        tile_begin(4'd4, 16'd0, 16'd0, 32'd150);
        for (int k = 0; k < points; k++)
          cell_point((3 * k) % 64, (5 * k) % 64, k % 16, (7 * k) % 16);
        while (u_sink.cycle % 2 != phase)
          step();
        run_tile($sformatf("%0d points, ready toggling, phase %0d", points, phase), serial);
        note($sformatf("%0d points, phase %0d: first beat waited %0d, last beat waited %0d", points, phase,
                       u_sink.first_waited[serial], u_sink.last_waited[serial]));
      end
    u_sink.toggle_ready = 1'b0;

    play_file("overflow", 1'b0);
  endtask

  // register access rules
  task test_registers();
    int serial;
    int tile_a;
    int tile_b;
    logic [31:0] value;
    logic [31:0] read_value;
    int write_ticket;
    int read_ticket;
    int beats;
    int offsets [$];

    expect_reset_values("reset values");
    expect_core_reset_values("reset values");
    reg_expect(REG_STATUS, 32'h3, 32'h0, "STATUS reset value");
    for (int addr = 'h30; addr < 'h100; addr += 4)
      if (addr % 16 == 0 || addr > 'hF0)
        reg_expect(8'(addr), 32'hFFFFFFFF, 32'h0, "unmapped address");
    reg_write(8'h40, 32'hFFFFFFFF);
    reg_expect(8'h40, 32'hFFFFFFFF, 32'h0, "unmapped address after a write");

    // fields and byte enables
    reg_write(REG_THRESH_SQ, 32'h11223344);
    reg_write(REG_THRESH_SQ, 32'hAABBCCDD, 4'b0101);
    reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'h11BB33DD, "THRESH_SQ byte enables");
    reg_write(REG_ORIGIN_X, 32'hFFFF8001);
    reg_expect(REG_ORIGIN_X, 32'hFFFFFFFF, 32'h8001, "ORIGIN_X");
    reg_write(REG_ORIGIN_X, 32'h00007F00, 4'b0010);
    reg_expect(REG_ORIGIN_X, 32'hFFFFFFFF, 32'h7F01, "ORIGIN_X high byte");
    reg_write(REG_ORIGIN_Y, 32'hFFFFFFFF);
    reg_expect(REG_ORIGIN_Y, 32'hFFFFFFFF, 32'hFFFF, "ORIGIN_Y");

    // each byte enable alone, and none
    reg_write(REG_ORIGIN_X, 32'h0000A5C3, 4'b0001);
    reg_expect(REG_ORIGIN_X, 32'hFFFFFFFF, 32'h7FC3, "ORIGIN_X low byte");
    reg_write(REG_ORIGIN_X, 32'h00001111, 4'b0000);
    reg_expect(REG_ORIGIN_X, 32'hFFFFFFFF, 32'h7FC3, "ORIGIN_X without byte enables");
    reg_write(REG_ORIGIN_Y, 32'h00001234, 4'b0010);
    reg_expect(REG_ORIGIN_Y, 32'hFFFFFFFF, 32'h12FF, "ORIGIN_Y high byte");
    reg_write(REG_ORIGIN_Y, 32'h00005678, 4'b0001);
    reg_expect(REG_ORIGIN_Y, 32'hFFFFFFFF, 32'h1278, "ORIGIN_Y low byte");
    reg_write(REG_THRESH_SQ, 32'h99887766, 4'b1010);
    reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'h99BB77DD, "THRESH_SQ bytes 1 and 3");
    reg_write(REG_THRESH_SQ, 32'h00440000, 4'b0100);
    reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'h994477DD, "THRESH_SQ byte 2");
    reg_write(REG_STATUS, 32'hFFFFFFFD);
    reg_expect(REG_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS unused bits");
    reg_write(REG_CELL_SHIFT, 32'hFFFFFFFF);
    reg_expect(REG_CELL_SHIFT, 32'hFFFFFFFF, 32'hF, "CELL_SHIFT unused bits");
    reg_write(REG_CELL_SHIFT, 32'h3, 4'b1110);
    reg_expect(REG_CELL_SHIFT, 32'hFFFFFFFF, 32'hF, "CELL_SHIFT with byte 0 disabled");
    reg_write(REG_CTRL, 32'hFFFFFFFE);
    reg_expect(REG_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL unused bits");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_TILE_COUNT, 32'h55);
    reg_write(REG_DROPPED, 32'h55);
    reg_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, 32'h0, "TILE_COUNT after a write");
    reg_expect(REG_DROPPED, 32'hFFFFFFFF, 32'h0, "DROPPED after a write");

    // address before data, data before address
    u_lite.address_delay_max = 3;
    u_lite.data_delay_max = 0;
    reg_write(REG_THRESH_SQ, 32'h00000101);
    u_lite.address_delay_max = 0;
    u_lite.data_delay_max = 3;
    reg_write(REG_THRESH_SQ, 32'h00000202);
    reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'h202, "THRESH_SQ after late data");
    u_lite.data_delay_max = 0;
    u_lite.bready_percent = 30;
    u_lite.rready_percent = 30;
    for (int k = 0; k < 12; k++) begin
      reg_write(REG_THRESH_SQ, 32'(k * 7919));
      reg_expect(REG_THRESH_SQ, 32'hFFFFFFFF, 32'(k * 7919), "THRESH_SQ with slow bready and rready");
    end
    u_lite.bready_percent = 100;
    u_lite.rready_percent = 100;

    // a read in the same cycle as a write of that register gives the old value
    for (int k = 0; k < 8; k++) begin
      reg_write(REG_THRESH_SQ, 32'h100 + k);
      write_ticket = u_lite.write_issued;
      read_ticket = u_lite.read_issued;
      fork
        reg_write(REG_THRESH_SQ, 32'h200 + k);
        begin
          wait_cycles(k % 2);
          reg_read(REG_THRESH_SQ, read_value);
        end
      join
      if (u_lite.read_edge[read_ticket] == u_lite.write_edge[write_ticket]) begin
        if (read_value !== 32'h100 + k)
          fail($sformatf("read in the cycle of a write gives %h, expected the old %h", read_value, 32'h100 + k));
      end else if (u_lite.read_edge[read_ticket] > u_lite.write_edge[write_ticket] + 1) begin
        if (read_value !== 32'h200 + k)
          fail($sformatf("read after a write gives %h, expected %h", read_value, 32'h200 + k));
      end
    end

    // STATUS: BUSY in a tile, DONE set at its end, W1C, irq
    reg_write(REG_CTRL, 32'h1);
    u_source.stall_percent = 60;
    tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
    random_scene(400, 1'b0);
    tile_submit("status during a tile", serial);
    wait_first_beat(serial, 50);
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS in ingest");
    if (irq !== 1'b0)
      fail("irq high during a tile before DONE");
    wait_tile(serial);
    normal_streams();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h3, 32'h2, "STATUS after the tile");
    if (irq !== 1'b1)
      fail("irq low with DONE and IRQ_EN set");
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_STATUS, 32'h2, 4'b0000);
    reg_write(REG_STATUS, 32'hFFFFFFFD);
    reg_expect(REG_STATUS, 32'h3, 32'h2, "STATUS.DONE after writes of 0");
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after IRQ_EN was cleared");
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("irq low after IRQ_EN was set with DONE pending");
    reg_write(REG_STATUS, 32'h2);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after DONE was cleared");
    reg_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after W1C");
    reg_expect(REG_DROPPED, 32'hFFFF, tile_dropped[serial], "DROPPED");
    reg_expect(REG_UNBINNED, 32'hFFFF, tile_unbinned[serial], "UNBINNED");
    reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, 32'h1, "TILE_COUNT");

    busy_at_tile_end();

    // config writes in each part of a tile take effect from the next tile
    for (int part = 0; part < 3; part++) begin
      u_sink.ready_percent = part == 2 ? 20 : 100;
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      random_scene(1500, 1'b0);
      beats = u_sink.beats_total;
      tile_submit($sformatf("config held, written in part %0d", part), tile_a);
      wait_first_beat(tile_a, part == 0 ? 600 : 1500);
      if (part == 1)
        wait_cycles(400);
      if (part == 2)
        while (u_sink.beats_total - beats < 20 && !tile_finished(tile_a))
          step();
      write_config(4'(3 + part), 16'(-20 * part), 16'(13 * part), 32'(300 + part));
      tile_begin(4'(3 + part), 16'(-20 * part), 16'(13 * part), 32'(300 + part));
      random_scene(700, 1'b0);
      tile_submit($sformatf("config taken, written in part %0d", part), tile_b);
      wait_tile(tile_a);
      check_tile_registers(tile_a);
      wait_tile(tile_b);
      check_tile_registers(tile_b);
    end
    normal_streams();

    // DONE cleared near the end of a tile: a clear taken before the end must not hide it
    offsets = '{0, 10, 20, 30, 40, 44, 46, 48};
    foreach (offsets[k]) begin
      tile_begin(4'd4, 16'd0, 16'd0, 32'd100);
      random_scene(200, 1'b0);
      beats = u_sink.beats_total;
      tile_submit("W1C near the tile end", serial);
      while (u_sink.beats_total == beats && !tile_finished(serial))
        step();
      wait_cycles(offsets[k]);
      write_ticket = u_lite.write_issued;
      reg_write(REG_STATUS, 32'h2);
      wait_tile(serial);
      wait_cycles(200);
      reg_read(REG_STATUS, value);
      if (u_lite.write_cycle[write_ticket] < u_sink.end_cycle[serial]) begin
        if (value[1] !== 1'b1)
          fail($sformatf("DONE lost: clear taken in cycle %0d, tile ended in cycle %0d",
                         u_lite.write_cycle[write_ticket], u_sink.end_cycle[serial]));
      end else begin
        note($sformatf("clear taken %0d cycles after the tile end: STATUS %h",
                       u_lite.write_cycle[write_ticket] - u_sink.end_cycle[serial], value));
      end
      reg_write(REG_STATUS, 32'h2);
    end

    test_mode_clock();
  endtask

  // STATUS read 3 to 9 cycles after a tile's end, and TILE_COUNT after it: BUSY has fallen, DONE is
  // set and the count has moved, because the core values change together in the cycle after the end.
  // With ready always high the read is taken 5 to 9 cycles after the end. For 3 and 4 the result
  // beat is held and the read is asked for in the cycle that releases it.
  task busy_at_tile_end();
    int serial;
    int ticket;
    longint offset;
    longint start;
    logic [31:0] value;
    normal_streams();
    for (int k = 0; k < 7; k++) begin
      two_points();
      tile_submit($sformatf("STATUS read at the end, case %0d", k), serial);
      if (k < 2) begin
        while (!u_source.last_cycle.exists(serial) && !tile_finished(serial))
          step();
        u_sink.hold_ready = 1'b1;
        start = cycle;
        while (m_axis_tvalid !== 1'b1 && cycle - start < 20000)
          step();
        wait_cycles(1 + k);
        u_sink.hold_ready = 1'b0;
      end else begin
        wait_tile(serial);
        wait_cycles(k - 2);
      end
      ticket = u_lite.read_issued;
      reg_read(REG_STATUS, value);
      wait_tile(serial);
      offset = u_lite.read_cycle[ticket] - u_sink.end_cycle[serial];
      note($sformatf("tile %0d: STATUS %h read %0d cycles after its end", serial, value, offset));
      if (offset < 3 || offset > 9)
        fail($sformatf("BUSY at the tile end: STATUS read %0d cycles after the end, not 3 to 9", offset));
      if (value[1:0] !== 2'b10)
        fail($sformatf("STATUS %h read %0d cycles after tile %0d ended, expected DONE without BUSY", value, offset,
                       serial));
      reg_expect(REG_TILE_COUNT, 32'hFFFFFFFF, tile_ordinal(serial), "TILE_COUNT after the STATUS read");
      reg_write(REG_STATUS, 32'h2);
    end
  endtask

  // lite_clk is clk itself while test_mode is high, and the divided clock again after a reset in
  // functional mode
  task test_mode_clock();
    int wrong;
    int edges;
    bit previous;
    wait_cycles(20);
    test_mode = 1'b1;
    wait_cycles(4);
    wrong = 0;
    for (int k = 0; k < 32; k++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (lite_clk !== 1'b1)
        wrong++;
      @(negedge clk);
      #(period_ns / 4.0);
      if (lite_clk !== 1'b0)
        wrong++;
    end
    if (wrong != 0)
      fail($sformatf("lite_clk differs from clk in %0d of 64 half cycles with test_mode high", wrong));
    test_mode = 1'b0;
    both_reset();
    edges = 0;
    previous = lite_clk;
    for (int k = 0; k < 32; k++) begin
      step();
      if (lite_clk === 1'b1 && previous !== 1'b1)
        edges++;
      previous = lite_clk;
    end
    if (edges < 15 || edges > 17)
      fail($sformatf("%0d rising lite_clk edges in 32 core cycles after test_mode fell", edges));
    reg_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after test_mode fell");
  endtask

endclass
