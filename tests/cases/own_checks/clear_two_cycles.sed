$a\
set_multicycle_path 2 -setup -from [get_cells u_config_parser.clear_counters*]
