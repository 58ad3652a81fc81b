# Input time stage with go_word out of its reset and loaded from control_go_word, one stage early
/^      go_word <= 1'b0;$/d
/^      go_word <= go_read;$/d
/^    buffer_word <= buffer_read_data;$/a\
    go_word <= control_go_word;
