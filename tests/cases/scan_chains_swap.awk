# CHAIN 3, POSITIONS 10 AND 11 SWAPPED
BEGIN {
  FS = "\t"
  OFS = "\t"
}

$1 == "3" && $2 == "10" {
  held = $3
  next
}

$1 == "3" && $2 == "11" {
  print $1, "10", $3
  print $1, "11", held
  swapped = 1
  next
}

{
  print
}

END {
  if (!swapped) {
    print "scan_chains_swap: chain 3 has no positions 10 and 11" > "/dev/stderr"
    exit 1
  }
}
