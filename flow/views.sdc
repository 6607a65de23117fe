# Block constraints for the timing views, without the input drivers
# A timing model counts a port's driving cell into each of its arcs, and the
# level above adds its own driver, so the flow's SDC is read here without its
# set_driving_cell lines. The derates stay: the model writer puts them into
# the input checks, which the chip's timer takes as they are, and leaves the
# clock-to-output and clock tree arcs nominal, which the chip's own derate
# scales, so each arc carries the block's on-chip variation once under the
# chip's OCV (integration notes, "Timing models against the netlist").

# For a chip whose OCV is another derate than the block's 5%, MODELS_DERATE
# (a fraction, such as 0.08) takes the place of the SDC's in its four lines,
# and the model check then sets the same at the top level.

set file [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
close $file
if {[info exists ::env(MODELS_DERATE)] && $::env(MODELS_DERATE) ne ""} {
    set early [expr {1.0 - $::env(MODELS_DERATE)}]
    set late [expr {1.0 + $::env(MODELS_DERATE)}]
    set constraints [regsub -all -line {^(\s*set_timing_derate\s.*-early\s+)[0-9.]+} $constraints "\\1$early"]
    set constraints [regsub -all -line {^(\s*set_timing_derate\s.*-late\s+)[0-9.]+} $constraints "\\1$late"]
}
eval $constraints
