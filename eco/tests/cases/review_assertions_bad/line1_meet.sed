# the row write is released only in the last line of a cell row, where the builder uses LINE1; the heights
# case's 640 x 32 grid then has row 0 (20 words) still waiting when the builder reads the row above
s/^  assign row_released = (read_row_low > write_row) | flush_pending;$/  assign row_released = ((read_row_low > write_row) \& last_line) | flush_pending;/
