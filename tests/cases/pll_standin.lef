VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll_standin
  CLASS BLOCK ;
  FOREIGN pll_standin 0 0 ;
  ORIGIN 0 0 ;
  SIZE 560 BY 560 ;
  PIN reference
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 279.84 559 279.98 560 ;
    END
  END reference
  PIN clock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 19.94 559 20.08 560 ;
    END
  END clock
  OBS
    LAYER li1 ;
      RECT 0 0 560 558 ;
    LAYER met1 ;
      RECT 0 0 560 558 ;
    LAYER met2 ;
      RECT 0 0 560 558 ;
    LAYER met3 ;
      RECT 0 0 560 558 ;
    LAYER met4 ;
      RECT 0 0 560 558 ;
  END
END pll_standin

END LIBRARY
