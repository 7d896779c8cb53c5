VERSION 5.8 ;
DESIGN prune_split ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - n1 ( a A ) ( b A ) ( c A ) ( e A ) ( f A ) + USE SIGNAL
      + ROUTED M1 ( 0 -50 ) VIA12
      NEW M2 ( 0 -50 ) ( 2000 * )
      NEW M2 ( 1000 -50 ) ( * 1000 )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 2000 -50 ) VIA12
      NEW M1 ( 2000 50 ) VIA12
      NEW M2 ( 2000 50 ) ( 4000 * )
      NEW M2 ( 3000 50 ) ( * 1000 )
      NEW M1 ( 3000 1000 ) VIA12
      NEW M1 ( 4000 50 ) VIA12 ;
END NETS
END DESIGN
