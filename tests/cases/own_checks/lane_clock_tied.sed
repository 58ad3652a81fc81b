/\\u_serializer\.keep\$_DFFE_PN0P_ /,/;$/s/\.CLK([^)]*)/.CLK(1'b0)/
