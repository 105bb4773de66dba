module clu_case_file;

  localparam int MAX_WORDS = 32768;

  logic [63:0] word [0:MAX_WORDS-1];
  int words = 0;
  int tiles = 0;
  string problem = "";

  // tile record fields, filled by select()
  int          tile_index = 0;
  int          beats = 0;
  int          results = 0;
  logic [3:0]  cell_shift = 4'd4;
  logic [15:0] origin_x = 16'd0;
  logic [15:0] origin_y = 16'd0;
  logic [31:0] thresh_sq = 32'd0;
  int          config_at = 0;
  int          dropped = 0;
  int          unbinned = 0;
  int          sweeps = 0;
  int          estimate = 0;
  int          largest_pairs = 0;
  int          seam_pairs = 0;
  logic [15:0] flags = 16'd0;
  int          beat_base = 0;
  int          result_base = 0;

  int record_start [$];

  task automatic load(input string path, output bit ok);
    int handle;
    int position;
    ok = 1'b0;
    words = 0;
    tiles = 0;
    record_start.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      problem = {"cannot open ", path};
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_WORDS; i++)
      word[i] = 64'd0;
    $readmemh(path, word);
    if (word[0][63:32] != 32'h434C5543 || word[0][31:16] != 16'd1) begin
      problem = $sformatf("%s: header %h is not a version 1 case file", path, word[0]);
      return;
    end
    tiles = int'(word[0][15:0]);
    words = int'(word[1][31:0]);
    if (words < 3 || words > MAX_WORDS) begin
      problem = $sformatf("%s: word count %0d", path, words);
      return;
    end
    if (word[words - 1] != {32'h454E4443, 32'(words)}) begin
      problem = $sformatf("%s: end word %h at %0d", path, word[words - 1], words - 1);
      return;
    end

    // walk the records once to find each start
    position = 2;
    for (int t = 0; t < tiles; t++) begin
      if (position + 5 > words - 1 || word[position][63:48] != 16'h7117) begin
        problem = $sformatf("%s: tile record %0d not found at word %0d", path, t, position);
        return;
      end
      record_start.push_back(position);
      position += 5 + int'(word[position][31:0]) + int'(word[position + 3][15:0]);
    end
    if (position != words - 1) begin
      problem = $sformatf("%s: records end at word %0d, end word is at %0d", path, position, words - 1);
      return;
    end
    ok = 1'b1;
  endtask

  task automatic select(input int tile);
    int p;
    p = record_start[tile];
    tile_index = int'(word[p][47:32]);
    beats = int'(word[p][31:0]);
    origin_y = word[p + 1][63:48];
    origin_x = word[p + 1][47:32];
    cell_shift = word[p + 1][3:0];
    config_at = int'(word[p + 2][63:32]);
    thresh_sq = word[p + 2][31:0];
    dropped = int'(word[p + 3][63:48]);
    unbinned = int'(word[p + 3][47:32]);
    sweeps = int'(word[p + 3][31:28]);
    results = int'(word[p + 3][15:0]);
    estimate = int'(word[p + 4][63:48]);
    largest_pairs = int'(word[p + 4][47:32]);
    seam_pairs = int'(word[p + 4][31:16]);
    flags = word[p + 4][15:0];
    beat_base = p + 5;
    result_base = p + 5 + beats;
  endtask

endmodule
