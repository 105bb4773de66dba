module clu_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast
);

  real period_ns = 1.25;
  real drive_delay = 0.3125;

  // expected IDs of the tiles in flight, in order
  logic [15:0] expect_id [$];
  int          expect_tile [$];
  int          expect_points [$];
  string       expect_name [$];

  // backpressure
  int ready_percent = 100;
  int long_stall_permille = 0;
  int long_stall_min = 200;
  int long_stall_max = 2000;
  int stall = 0;

  // ready patterns
  bit toggle_ready = 1'b0;
  bit hold_ready = 1'b0;
  bit reset_ready = 1'b0;
  bit reset_held = 1'b0;
  logic rst_n_at_edge = 1'b0;
  logic aresetn_at_edge = 1'b0;
  int pause_tile [$];
  int pause_beat [$];
  int pause_cycles [$];

  // results
  longint cycle = 0;
  int     tiles_done = 0;
  int     beats_total = 0;
  int     errors = 0;
  int     tile_errors [int];
  longint first_cycle [int];
  longint end_cycle [int];
  real    end_time [int];
  int     end_ordinal [int];
  int     done_tile [$];
  int     beat_index = 0;
  bit     waited = 1'b0;
  bit     first_waited [int];
  bit     last_waited [int];
  int     report_limit = 8;

  logic [63:0] sampled_data = 64'd0;
  logic        sampled_valid = 1'b0;
  logic        sampled_last = 1'b0;
  logic        sampled_rst_n = 1'b0;
  logic [63:0] held_data = 64'd0;
  logic        held_last = 1'b0;
  bit          held = 1'b0;
  bit          checking = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
  end

  always @(negedge clk) begin
    sampled_data = tdata;
    sampled_valid = tvalid;
    sampled_last = tlast;
    sampled_rst_n = rst_n;
  end

  task automatic expect_tile_ids(input int tile, input string name, input int points);
    expect_tile.push_back(tile);
    expect_points.push_back(points);
    expect_name.push_back(name);
  endtask

  task automatic expect_id_push(input logic [15:0] value);
    expect_id.push_back(value);
  endtask

  // ready falls once the sink has taken the given number of beats of a tile, and stays low
  task automatic pause_after(input int tile, input int beat, input int cycles);
    pause_tile.push_back(tile);
    pause_beat.push_back(beat);
    pause_cycles.push_back(cycles);
  endtask

  task automatic flush();
    pause_tile.delete();
    pause_beat.delete();
    pause_cycles.delete();
    expect_id.delete();
    expect_tile.delete();
    expect_points.delete();
    expect_name.delete();
    beat_index = 0;
    held = 1'b0;
  endtask

  function automatic int outstanding();
    return expect_tile.size();
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("[%0t] ERROR result stream: %s", $time, text);
  endtask

  function automatic int random_stall();
    if (long_stall_permille > 0 && ($urandom % 1000) < long_stall_permille)
      return long_stall_min + ($urandom % (long_stall_max - long_stall_min + 1));
    if (ready_percent < 100 && ($urandom % 100) >= ready_percent)
      return 1 + ($urandom % 3);
    return 0;
  endfunction

  task automatic take_beat();
    int tile;
    int points;
    int beats;
    logic [15:0] want;
    logic [15:0] got;
    bit bad;

    beats_total++;
    if (expect_tile.size() == 0) begin
      fail($sformatf("beat %h with no tile in flight", sampled_data));
      return;
    end
    tile = expect_tile[0];
    if (beat_index == 0) begin
      first_cycle[tile] = cycle;
      first_waited[tile] = waited;
    end
    points = expect_points[0];
    beats = (points + 3) / 4;
    bad = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      want = (beat_index * 4 + lane < points) ? expect_id[beat_index * 4 + lane] : 16'hFFFF;
      got = sampled_data[16 * lane +: 16];
      if (got !== want) begin
        bad = 1'b1;
        if (!tile_errors.exists(tile))
          tile_errors[tile] = 0;
        if (tile_errors[tile] < report_limit)
          fail($sformatf("tile %0d (%s) point %0d: ID %h, expected %h", tile, expect_name[0],
                         beat_index * 4 + lane, got, want));
        tile_errors[tile]++;
      end
    end
    if (sampled_last !== (beat_index == beats - 1)) begin
      bad = 1'b1;
      fail($sformatf("tile %0d (%s) beat %0d of %0d: tlast %b", tile, expect_name[0], beat_index, beats,
                     sampled_last));
    end
    if (bad && !tile_errors.exists(tile))
      tile_errors[tile] = 1;
    beat_index++;
    for (int p = pause_tile.size() - 1; p >= 0; p--)
      if (pause_tile[p] == tile && pause_beat[p] == beat_index) begin
        $display("[%0t] tile %0d: ready held low %0d cycles after %0d of %0d beats", $time, tile, pause_cycles[p],
                 beat_index, beats);
        stall = pause_cycles[p];
        pause_tile.delete(p);
        pause_beat.delete(p);
        pause_cycles.delete(p);
      end
    if (beat_index == beats || sampled_last === 1'b1) begin
      end_cycle[tile] = cycle;
      end_time[tile] = $realtime;
      last_waited[tile] = waited;
      done_tile.push_back(tile);
      for (int k = 0; k < points; k++)
        void'(expect_id.pop_front());
      void'(expect_tile.pop_front());
      void'(expect_points.pop_front());
      void'(expect_name.pop_front());
      beat_index = 0;
      tiles_done++;
      end_ordinal[tile] = tiles_done;
    end
  endtask

  // ready is high from the start, so that the power-up reset meets a sink that would take a beat
  initial begin
    tready = 1'b1;
    forever begin
      // The handshake is taken at the edge itself, before any step of the runs at that edge, so a
      // beat that moves at the last edge before rst_n falls is checked against its tile and is not
      // lost to the flush that the reset starts.
      @(posedge clk);
      cycle++;
      rst_n_at_edge = rst_n;
      aresetn_at_edge = aresetn;

      // a stalled beat stays, unchanged
      waited = held;
      if (checking && held && sampled_rst_n) begin
        if (sampled_valid !== 1'b1)
          fail("tvalid dropped before the beat was taken");
        else if (sampled_data !== held_data || sampled_last !== held_last)
          fail("tdata or tlast changed while the beat waited");
      end
      held = 1'b0;

      if (sampled_rst_n && sampled_valid === 1'b1) begin
        if (tready)
          take_beat();
        else begin
          held = 1'b1;
          held_data = sampled_data;
          held_last = sampled_last;
        end
      end

      // With reset_ready, ready is low from the second cycle of either reset and high in the cycle
      // that releases it, so the first edge that samples the reset high also sees ready high. The
      // first cycle is left alone so that a beat offered at the edge that samples rst_n low moves.
      #(drive_delay);
      if (hold_ready) begin
        stall = 0;
        tready = 1'b0;
      end else if (reset_ready && !(rst_n_at_edge && aresetn_at_edge) && !(rst_n && aresetn)) begin
        stall = 0;
        reset_held = 1'b1;
        tready = 1'b0;
      end else if (reset_held) begin
        reset_held = 1'b0;
        tready = 1'b1;
      end else if (stall > 0) begin
        stall--;
        tready = 1'b0;
      end else if (toggle_ready) begin
        tready = (cycle % 2 == 0);
      end else begin
        stall = random_stall();
        tready = (stall == 0);
      end
    end
  end

endmodule
