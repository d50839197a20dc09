# Outline of the partition, for the pin check's self-test
VERSION 5.8 ;
MACRO port_deskew
  CLASS BLOCK ;
  SIZE 113.6 BY 97.7 ;
END port_deskew
END LIBRARY
