# spoil       rtl file                  run             message that the run fails with
refresh       rtl/ltm_pixel_in.sv       +test=workload  pixel entered the grid builder and the pixel path during a refresh
single_row    rtl/ltm_interp.sv         +test=stream    grid bank [0-7] asked for twice in one cycle
write_port    rtl/ltm_filter_engine.sv  +test=heights   read on the write port [0-9]* of the unpaired lane
clear         rtl/ltm_bank_xbar.sv      +test=regs      more than four macros enabled in one cycle
bist_group    rtl/ltm_bist.sv           +test=bist      more than four macros enabled in one cycle
row_release   rtl/ltm_grid_builder.sv   +test=stream    output pixel [0-9]*: got
column_offset rtl/ltm_filter_engine.sv  +test=heights   grid bank [0-7] asked for twice in one cycle
sweep_padding rtl/ltm_filter_engine.sv  +test=heights   grid bank [0-7] asked for twice in one cycle
line1_meet    rtl/ltm_grid_builder.sv   +test=heights   the row write wants LINE1 in a cycle of the builder
