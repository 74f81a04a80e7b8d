# A routed DEF with the first point of the first signal wire moved by
# 0.48 um, for the mask check
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !moved && /\+ ROUTED Metal[0-9]+ \( [0-9]+ [0-9]+ \)/ {
  match($0, /\( [0-9]+ /)
  x = substr($0, RSTART + 2, RLENGTH - 3)
  $0 = substr($0, 1, RSTART + 1) (x + 480) substr($0, RSTART + RLENGTH - 1)
  moved = 1
}
{ print }
