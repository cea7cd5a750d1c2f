# Seals the keep-out of the abstract from the north and east die edges with 2.16 um strips on
# M1 to M4, as an abstract with the keep-out at the core's corner has them.
/^ *OBS/,/^ *END *$/{
/^ *LAYER M[1-4] ;/a\
      RECT 132.410 157.410 159.570 159.570 ;\
      RECT 157.410 132.410 159.570 157.410 ;
}
