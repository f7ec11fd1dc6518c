# ---------------------------------------------------------------------------
# metal_held_moved.awk : first routed net's first wire one site east
# ---------------------------------------------------------------------------
/^NETS [0-9]+ ;/ { nets = 1 }
nets && !moved && match($0, /\+ ROUTED M[0-9] \( [0-9]+ /) {
  head = substr($0, 1, RSTART + RLENGTH - 1)
  sub(/[0-9]+ $/, "", head)
  x = substr($0, RSTART, RLENGTH)
  sub(/.*\( /, "", x)
  $0 = head (x + 54) " " substr($0, RSTART + RLENGTH)
  moved = 1
}
{ print }
