/^# Asynchronous reset$/,/^set_max_delay/{/^#/d}
