# Block constraints for the timing views, without the input drivers
# A timing model counts a port's driving cell into each of its arcs, and the
# level above adds its own driver, so the flow's SDC is read here without its
# set_driving_cell lines.

set file [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
close $file
eval $constraints
