# the finished row is written into the grid as soon as it is complete, while the pixel path still reads the old row
s/^  assign row_released = (read_row_low > write_row) | flush_pending;$/  assign row_released = (read_row_low >= write_row) | flush_pending;/
