# spoil    rtl file                  run             message of the assertion
refresh    rtl/ltm_pixel_in.sv       +test=workload  pixel entered the grid builder and the pixel path during a refresh
single_row rtl/ltm_interp.sv         +test=stream    grid bank [0-7] asked for twice in one cycle
write_port rtl/ltm_filter_engine.sv  +test=heights   read on the write port [0-9]* of the unpaired lane
clear      rtl/ltm_bank_xbar.sv      +test=regs      more than four macros enabled in one cycle
bist_group rtl/ltm_bist.sv           +test=bist      more than four macros enabled in one cycle
