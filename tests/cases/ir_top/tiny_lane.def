VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20736 9216 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 2743 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2801 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 4903 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 4961 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7063 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7121 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9223 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9281 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11383 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11441 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13543 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13601 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15703 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15761 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 17863 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 17921 2336 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2743 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2801 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 4903 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 4961 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7063 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7121 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9223 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9281 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11383 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11441 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13543 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13601 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15703 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15761 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 17863 6944 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 17921 6944 ) VIA56 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 0 + SHAPE STRIPE ( 2935 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2993 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 5095 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 5153 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7255 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7313 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9415 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9473 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11575 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11633 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13735 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13793 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15895 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15953 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 18055 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 18113 2400 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2935 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 2993 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 5095 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 5153 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7255 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 7313 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9415 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 9473 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11575 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 11633 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13735 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 13793 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15895 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 15953 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 18055 7008 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 18113 7008 ) VIA56 ;
END SPECIALNETS

END DESIGN
