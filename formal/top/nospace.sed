s/spaced_valid_next = spaced_valid & (frame != 2'd3);/spaced_valid_next = 1'b0;/
s/spaced_valid_next = 1'b1;/spaced_valid_next = 1'b0;/
/assert (!(open_issue && /d
