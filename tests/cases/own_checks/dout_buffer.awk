# A buffer between the input buffer's read data and one of its registers, as hold repair would put it
BEGIN {
  register = "\\u_input_time_stage.buffer_word[5]$_DFF_P_ "
}

# First pass: the register's data net
FNR == NR {
  if (index($0, register) > 0) {
    inside = 1
  }
  if (inside && match($0, /\.D\([^)]*\)/)) {
    data_net = substr($0, RSTART + 3, RLENGTH - 4)
  }
  if (inside && $0 ~ /;$/) {
    inside = 0
  }
  next
}

# Second pass: the buffer ahead of the register, whose D pin moves to the buffer's output
FNR == 1 && data_net == "" {
  print "dout_buffer.awk: no data net found for " register > "/dev/stderr"
  exit 1
}

index($0, register) > 0 {
  print " wire dout_case_net;"
  print " sg13g2_buf_1 dout_case_buffer (.A(" data_net "),"
  print "    .X(dout_case_net));"
  inside = 1
}

inside && /\.D\(/ {
  sub(/\.D\([^)]*\)/, ".D(dout_case_net)")
}

inside && /;$/ {
  inside = 0
}

{
  print
}
