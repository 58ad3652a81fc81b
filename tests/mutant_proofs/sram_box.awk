# Port list of a kit SRAM model, as an empty module for a black box
/^module /{
  inside = 1
}
inside && /^`ifdef/{
  print "endmodule"
  exit
}
inside {
  print
}
