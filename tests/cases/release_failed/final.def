VERSION 5.8 ;
DESIGN olr ;
END DESIGN
