# A DEF that parses but holds no placed cell.
VERSION 5.8 ;
DESIGN fse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152928 183330 ) ;
END DESIGN
