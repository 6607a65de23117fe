# Block constraints for the timing views, without the input drivers and the
# derates
# A timing model counts a port's driving cell into each of its arcs, and the
# level above adds its own driver, so the flow's SDC is read here without its
# set_driving_cell lines. The timing model's checks at the inputs also take
# in the SDC's 5% derates on the clock and data paths inside the block, which
# the level above puts on the model's arcs again, so the derates are left
# out as well: the models hold nominal delays (integration notes, "Timing
# models against the netlist").

set file [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_(driving_cell|timing_derate)\s.*$} [read $file] ""]
close $file
eval $constraints
