# Chain list with the last flop of chain 1 left out and its count lowered to match
$1 == "chain" && $2 == 1 {
  $5 = $5 - 1
}

{
  lines[NR] = $0
}

$1 == "end" && $2 == 1 {
  dropped = NR - 1
}

END {
  if (lines[dropped] !~ /^flop /) {
    print "chain 1 does not end on a flop" > "/dev/stderr"
    exit 1
  }
  for (line = 1; line <= NR; line++) {
    if (line != dropped) {
      print lines[line]
    }
  }
}
