# laypnr's repairs take out a port buffer that does not pay for itself, and sign-off wants one
# at every port. the setting is kept in the design for every later step.
set_opt_config -keep_port_buffers 1
