# ---------------------------------------------------------------------------
# revision_high_deleted.awk : deletes the high tie cell of revision bit 1
# ---------------------------------------------------------------------------
# Read the DEF twice: the first pass finds the cell, so that the second can lower the count.
BEGIN { drop = "u_revision_cells\\.u_bit1_high$" }

NR == FNR {
  if ($1 == "COMPONENTS") section = $1
  else if ($1 == "END") section = ""
  else if (section != "" && $1 == "-" && $2 ~ drop) dropped++
  next
}

$1 == "COMPONENTS" {
  section = $1
  print $1, $2 - dropped, ";"
  next
}
$1 == "END" { section = "" }
section == "COMPONENTS" && $1 == "-" && $2 ~ drop { next }
{ gsub(/\( [^ ]*u_revision_cells\.u_bit1_high [^ ]* \) ?/, "") }
{ print }
