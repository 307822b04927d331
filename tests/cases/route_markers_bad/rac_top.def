VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rac_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 320490 ) ( 234306 320490 ) ( 234306 188730 ) ( 512784 188730 ) ( 512784 0 ) ;
PINS 3 ;
    - miss_epoch[0] + NET miss_epoch[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 234106 189948 ) N ;
    - miss_epoch[1] + NET miss_epoch[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 234106 190380 ) N ;
    - miss_group[0] + NET miss_group[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 234106 190764 ) N ;
END PINS
END DESIGN
