# Utilization case with channels of 60, 10 and 40 um and no cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 669760 404120 ) ;
COMPONENTS 4 ;
    - u_partition0 evr_partition + FIXED ( 74880 102060 ) N ;
    - u_partition1 evr_partition + FIXED ( 234880 102060 ) N ;
    - u_partition2 evr_partition + FIXED ( 344880 102060 ) N ;
    - u_partition3 evr_partition + FIXED ( 484880 102060 ) N ;
END COMPONENTS
END DESIGN
