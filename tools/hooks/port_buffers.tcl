# Port buffers kept through repair

# Setup repair may take out a repeater that stands alone behind an input port, which
# leaves the port on logic with no buffer between (the sign-off command's port_buffers
# item). The router's own setting keeps such repeaters; it is stored in the database,
# so it holds for every later stage.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
