# Drops the hold section of a fast-corner report, which the verdict must notice.
/^== HOLD/,/^== TRANSITION/{/^== TRANSITION/!d}
