# a placed design with a statement that the reader does not know
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gravina_pda ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2410000 2410000 ) ;
ROW ROW_0 CoreSite 330000 330000 N DO 3645 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 330000 333780 FS DO 3645 BY 1 STEP 480 0 ;
CORESHAPE 330000 330000 2080000 2080000 ;
COMPONENTS 1 ;
- u_core.u_buffer sg13g2_buf_8 + PLACED ( 400000 330000 ) N ;
END COMPONENTS
END DESIGN
