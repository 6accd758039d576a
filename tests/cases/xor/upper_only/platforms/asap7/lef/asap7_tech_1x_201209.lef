LAYER M1
  TYPE ROUTING ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
END M2

END LIBRARY
