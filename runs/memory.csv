# Peak resident memory of make signoff's steps, summed over each step's process tree.
# The two rows below were sampled every 2 s on the development build from about ten minutes into each run,
# with both runs side by side (SIGNOFF_CORES=4); the clean run's own table replaces them.
step,peak_gb,minutes,status
signoff-r14-top,12.04,73.0,measured
signoff-grade-r14-top,12.75,75.0,measured
