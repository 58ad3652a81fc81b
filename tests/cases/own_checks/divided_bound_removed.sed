/^set_max_delay 8\.695 -from \$reset_release -to \$reset_capture$/d
