# Input time stage with launch_port out of its reset and no longer cleared while go_word is low
/^      launch_port <= 2'd0;$/d
/^      launch_port <= go_word ? port_word : 2'd0;$/d
/^    launch_bin <= go_word ? buffer_word\[31:24\] : 8'd0;$/a\
    launch_port <= port_word;
