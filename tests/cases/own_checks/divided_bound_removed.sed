/^set_max_delay \$crossing_bound -from \$reset_release -to \$reset_capture$/d
