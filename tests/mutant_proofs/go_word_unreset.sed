# Input time stage with go_word left out of its reset: it takes go_read at every clk edge
/^      go_word <= 1'b0;$/d
/^      go_word <= go_read;$/d
/^    buffer_word <= buffer_read_data;$/a\
    go_word <= go_read;
