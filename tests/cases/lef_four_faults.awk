# A LEF abstract with four faults: the outline a site wider, the first pin's
# direction turned, the second pin's first rectangle a site to the east and
# the third pin left out
$1 == "SIZE" { $2 += 0.48; print "  " $0; next }
$1 == "PIN" { pins++; if (pins == 3) dropped = $2 }
dropped != "" { if ($1 == "END" && $2 == dropped) dropped = ""; next }
pins == 1 && $1 == "DIRECTION" && !turned { $2 = ($2 == "INPUT") ? "OUTPUT" : "INPUT"; turned = 1; print "    " $0; next }
pins == 2 && $1 == "RECT" && !moved { $2 += 0.48; $4 += 0.48; moved = 1; print "        " $0; next }
{ print }
