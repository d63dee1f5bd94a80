VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
NETS 2 ;
    - bus_a
      + ROUTED M6 ( 100 272 ) ( 3900 * )
      NEW M5 ( 3900 272 ) VIA56
      NEW M6 ( 100 336 ) ( 2000 * ) ;
    - bus_b
      + ROUTED M5 ( 500 100 ) ( * 1040 ) VIA56
      NEW M6 ( 500 976 ) ( 1200 * ) ;
END NETS
END DESIGN
