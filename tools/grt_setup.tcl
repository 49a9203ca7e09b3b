# laypnr's setting for repair on the global routes: long late nets may take a wider,
# spaced rule, up to twice the least width, where that gains time and tracks are left
set_opt_config -wide_late_nets 2
