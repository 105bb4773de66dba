
  // in-flight flags against the stage tags
  reg checking = 1'b0;
  always @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  integer check_entry;
  always @* begin
    if (checking)
      for (check_entry = 0; check_entry < ENTRIES; check_entry = check_entry + 1)
        assert (entry_flight[check_entry] == ((s1_valid & (s1_tag == entry_tag[check_entry])) |
`ifndef LEAVE_OUT_S3
                                              (s3_valid & (s3_tag == entry_tag[check_entry])) |
`endif
                                              (s2_valid & (s2_tag == entry_tag[check_entry]))));
  end
