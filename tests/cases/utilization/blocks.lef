# Blocks of the utilization case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO evr_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END evr_partition

MACRO case_logic
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 40 BY 100 ;
  SITE CoreSite ;
END case_logic

END LIBRARY
