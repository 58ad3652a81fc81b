# Space stage that writes the slots of a frame that a move cut
s/^        request\[port\]\[lane\] = valid_captured\[lane\] & ~cut_captured\[lane\] & (port_captured\[lane\] == port\[1:0\]);$/        request[port][lane] = valid_captured[lane] \& (port_captured[lane] == port[1:0]);/
