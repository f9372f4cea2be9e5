# A truncated DEF. The reader stops, and the check must not pass.
VERSION 5.8 ;
DESIGN fse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152928
