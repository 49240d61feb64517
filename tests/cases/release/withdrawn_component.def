VERSION 5.8 ;
DESIGN l1pf ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_data_array.u_bank fakeram_256x128 + PLACED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
