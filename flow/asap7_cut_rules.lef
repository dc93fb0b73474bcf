VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# The deck asks 30 nm between V1 cuts whose M2 has no end cap (V1.S.3), and
# the technology LEF gives the router 18 nm. Cuts of one net, as in the grid's
# via arrays, keep the LEF's figure.
LAYER V1
  TYPE CUT ;
  SPACING 0.030 ;
  SPACING 0.018 SAMENET ;
END V1

END LIBRARY
