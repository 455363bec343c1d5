# written by views/thermal_sensor_lef.tcl from the sensor statement
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0.000 0.000 ;
  ORIGIN 0.000 0.000 ;
  SIZE 20.304 BY 23.760 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 7.824 0.000 7.848 0.096 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.016 0.000 8.040 0.096 ;
    END
  END enable
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.208 0.000 8.232 0.096 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.400 0.000 8.424 0.096 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.592 0.000 8.616 0.096 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.784 0.000 8.808 0.096 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.976 0.000 9.000 0.096 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.168 0.000 9.192 0.096 ;
    END
  END trim[5]
  PIN trim[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.360 0.000 9.384 0.096 ;
    END
  END trim[6]
  PIN trim[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.552 0.000 9.576 0.096 ;
    END
  END trim[7]
  PIN conv_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.936 0.000 9.960 0.096 ;
    END
  END conv_clk
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.128 0.000 10.152 0.096 ;
    END
  END valid
  PIN reading[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.320 0.000 10.344 0.096 ;
    END
  END reading[0]
  PIN reading[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.512 0.000 10.536 0.096 ;
    END
  END reading[1]
  PIN reading[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.704 0.000 10.728 0.096 ;
    END
  END reading[2]
  PIN reading[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.896 0.000 10.920 0.096 ;
    END
  END reading[3]
  PIN reading[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.088 0.000 11.112 0.096 ;
    END
  END reading[4]
  PIN reading[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.280 0.000 11.304 0.096 ;
    END
  END reading[5]
  PIN reading[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.472 0.000 11.496 0.096 ;
    END
  END reading[6]
  PIN reading[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.664 0.000 11.688 0.096 ;
    END
  END reading[7]
  PIN reading[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.856 0.000 11.880 0.096 ;
    END
  END reading[8]
  PIN reading[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.048 0.000 12.072 0.096 ;
    END
  END reading[9]
  PIN reading[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.240 0.000 12.264 0.096 ;
    END
  END reading[10]
  PIN reading[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.432 0.000 12.456 0.096 ;
    END
  END reading[11]
  PIN VDD_TS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.680 0.576 1.800 23.184 ;
        RECT 4.272 0.576 4.392 23.184 ;
        RECT 6.864 0.576 6.984 23.184 ;
        RECT 9.456 0.576 9.576 23.184 ;
        RECT 12.048 0.576 12.168 23.184 ;
        RECT 14.640 0.576 14.760 23.184 ;
        RECT 17.232 0.576 17.352 23.184 ;
    END
  END VDD_TS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.976 0.576 3.096 23.184 ;
        RECT 5.568 0.576 5.688 23.184 ;
        RECT 8.160 0.576 8.280 23.184 ;
        RECT 10.752 0.576 10.872 23.184 ;
        RECT 13.344 0.576 13.464 23.184 ;
        RECT 15.936 0.576 16.056 23.184 ;
        RECT 18.528 0.576 18.648 23.184 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.304 23.760 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.304 23.760 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.304 23.760 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.304 23.760 ;
  END
END thermal_sensor

END LIBRARY
