# The partitions are hardened macros, whose views have no parameters. The
# top places them without an override, so the default parameter that the
# black box carries is dropped before the netlist is written.
setparam -unset CARRIERS t:rxfe_antenna
