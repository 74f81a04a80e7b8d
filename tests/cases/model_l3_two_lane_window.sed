# The 2-lane read cycle at every lane count, as the fix's model has it
s|return 2 \* (6 / lanes) + 6;|return 2 * (6 / 2) + 6;|
