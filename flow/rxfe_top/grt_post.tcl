# Port buffers released after the repair at global routing

unset_dont_touch [get_cells $::rxfe_port_buffers]
