# Port list of the kit cell model named by cell, as an empty module for a black box
$1 == "module" && $2 == cell {
  inside = 1
  print
  next
}
inside && /^[ \t]*(input|output) / {
  print
}
inside && /^[ \t]*endmodule/ {
  print "endmodule"
  exit
}
