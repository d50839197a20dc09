VERSION 5.8 ;
MACRO tiny_buffer
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END tiny_buffer
MACRO tiny_memory
  CLASS BLOCK ;
  SIZE 4 BY 4 ;
END tiny_memory
END LIBRARY
