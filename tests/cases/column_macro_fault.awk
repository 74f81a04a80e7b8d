# A layout whose macro half[HALF] of bank BANK is mirrored about the x axis
# in its place (fault=flip) or moved EAST um to the east (fault=east), for
# the column check to refuse: awk -v bank=2 -v half=0 -v fault=flip
$1 == "UNITS" && $2 == "DISTANCE" { units = $4 }

$1 == "-" && index($2, "bank\\[" bank "\\].bank.half\\[" half "\\]") && $3 ~ /^RM_IHPSG13_/ {
  for (field = 4; field < NF; field++) {
    if ($field == "(") {
      break
    }
  }
  if (fault == "flip") {
    $(field + 4) = ($(field + 4) == "N") ? "FS" : "N"
  } else if (fault == "east") {
    $(field + 1) += east * units
  }
  changed++
  print "    " $0
  next
}

{ print }

END {
  if (changed != 1) {
    print "column_macro_fault.awk: " changed + 0 " macros of bank " bank " half " half " found, expected one" > "/dev/stderr"
    exit 1
  }
}
