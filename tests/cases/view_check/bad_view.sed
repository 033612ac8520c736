# Bad view of egress_valid
# Take 100 ps off every figure from 100 to 999 ps in the pin's group. At SS
# its early clock-to-output lies in that range. Lower digits go first, so
# that each figure changes once.
/pin("egress_valid")/,/^    }$/ {
  s/\([",]\)1\([0-9][0-9]\)\b/\10\2/g
  s/\([",]\)2\([0-9][0-9]\)\b/\11\2/g
  s/\([",]\)3\([0-9][0-9]\)\b/\12\2/g
  s/\([",]\)4\([0-9][0-9]\)\b/\13\2/g
  s/\([",]\)5\([0-9][0-9]\)\b/\14\2/g
  s/\([",]\)6\([0-9][0-9]\)\b/\15\2/g
  s/\([",]\)7\([0-9][0-9]\)\b/\16\2/g
  s/\([",]\)8\([0-9][0-9]\)\b/\17\2/g
  s/\([",]\)9\([0-9][0-9]\)\b/\18\2/g
}
