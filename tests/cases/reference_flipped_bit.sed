# Echo log with one bit flipped: bit 0 (DROP_COUNT) of beat 27 is inverted.
# Applied to the sky130 echo log of workload_1, the comparison must fail that
# run at beat 27, bit 0.
27{
  h
  s/.$//
  x
  s/.*\(.\)$/\1/
  y/0123456789abcdef/1032547698badcfe/
  x
  G
  s/\n//
}
