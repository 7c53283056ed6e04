# Router options beyond OpenROAD's

# Hold repair options
# The router's hold repair also pads ends that already meet the margin, unless it is told to mend misses alone.
# OpenROAD's repair mends only the misses, so the layout scripts fall back to no option.
proc hold_repair_options {missed_only} {
  expr {$missed_only ? {-hold_missed_only} : {}}
}

# Port buffers kept through later repairs
proc keep_port_buffers {keep} {
  set_opt_config -keep_port_buffers $keep
}
