VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN difrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_regs\/_101_ sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - u_regs\/_102_ sg13g2_nand2_1 + PLACED ( 7680 3780 ) N ;
END COMPONENTS
END DESIGN
