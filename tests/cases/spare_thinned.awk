# ---------------------------------------------------------------------------
# spare_thinned.awk : drops every odd-numbered spare group
# ---------------------------------------------------------------------------
# Read the DEF twice: the first pass counts the dropped components and nets, so that the second
# can give each section its new count.
BEGIN { drop = "^spare_g[0-9]*[13579]_" }

NR == FNR {
  if ($1 == "COMPONENTS" || $1 == "NETS") section = $1
  else if ($1 == "END") section = ""
  else if (section != "" && $1 == "-" && $2 ~ drop) dropped[section]++
  next
}

$1 == "COMPONENTS" || $1 == "NETS" {
  section = $1
  print $1, $2 - dropped[section], ";"
  next
}
$1 == "END" { section = "" }

# A dropped net goes with all its lines, up to its semicolon.
skipping {
  if ($0 ~ /;[ \t]*$/) skipping = 0
  next
}
section != "" && $1 == "-" && $2 ~ drop {
  if (section == "NETS" && $0 !~ /;[ \t]*$/) skipping = 1
  next
}
section == "NETS" { gsub(/\( spare_g[0-9]*[13579]_[^ ]* [^ ]* \) ?/, "") }
{ print }
