# Utilization case with partitions 40 um apart over a core a third full
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 669760 404120 ) ;
COMPONENTS 9 ;
    - u_partition0 evr_partition + FIXED ( 74880 102060 ) N ;
    - u_partition1 evr_partition + FIXED ( 214880 102060 ) N ;
    - u_partition2 evr_partition + FIXED ( 354880 102060 ) N ;
    - u_partition3 evr_partition + FIXED ( 494880 102060 ) N ;
    - logic_0 case_logic + PLACED ( 74880 202060 ) N ;
    - logic_1 case_logic + PLACED ( 174880 202060 ) N ;
    - logic_2 case_logic + PLACED ( 274880 202060 ) N ;
    - logic_3 case_logic + PLACED ( 374880 202060 ) N ;
    - logic_4 case_logic + PLACED ( 474880 202060 ) N ;
END COMPONENTS
END DESIGN
