# M7 left open over the top, so the die could route through it
/^    LAYER M7 ;$/,/^    LAYER M8 ;$/{/^    LAYER M8 ;$/!d}
