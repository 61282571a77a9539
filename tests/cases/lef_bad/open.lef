VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hsp_engine
  FOREIGN hsp_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 2963.78 BY 1863.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 18.886800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 101.200000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.852000 LAYER met4 ;
    ANTENNAMAXAREACAR 77.118193 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 411.222418 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.154226 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 752.27 0.8 752.57 ;
    END
  END clk
  PIN hit_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.682000 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.400000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    ANTENNAMAXAREACAR 14.509120 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 68.776730 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.323271 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  98.14 0 98.28 0.49 ;
    END
  END hit_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 0 80.08 6 83.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 161.68 6 164.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 243.28 6 246.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 324.88 6 328.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 406.48 6 409.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 488.08 6 491.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 569.68 6 572.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 651.28 6 654.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 732.88 6 736.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 814.48 6 817.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 896.08 6 899.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 977.68 6 980.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1059.28 6 1062.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1140.88 6 1144.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1222.48 6 1225.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1304.08 6 1307.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1385.68 6 1388.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1467.28 6 1470.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1548.88 6 1552.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1630.48 6 1633.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1712.08 6 1715.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1793.68 6 1796.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 80.08 2963.78 83.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 161.68 2963.78 164.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 243.28 2963.78 246.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 324.88 2963.78 328.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 406.48 2963.78 409.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 488.08 2963.78 491.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 569.68 2963.78 572.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 651.28 2963.78 654.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 732.88 2963.78 736.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 814.48 2963.78 817.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 896.08 2963.78 899.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 977.68 2963.78 980.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1059.28 2963.78 1062.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1140.88 2963.78 1144.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1222.48 2963.78 1225.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1304.08 2963.78 1307.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1385.68 2963.78 1388.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1467.28 2963.78 1470.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1548.88 2963.78 1552.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1630.48 2963.78 1633.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1712.08 2963.78 1715.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1793.68 2963.78 1796.88 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 0 39.28 6 42.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 120.88 6 124.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 202.48 6 205.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 284.08 6 287.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 365.68 6 368.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 447.28 6 450.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 528.88 6 532.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 610.48 6 613.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 692.08 6 695.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 773.68 6 776.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 855.28 6 858.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 936.88 6 940.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1018.48 6 1021.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1100.08 6 1103.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1181.68 6 1184.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1263.28 6 1266.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1344.88 6 1348.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1426.48 6 1429.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1508.08 6 1511.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1589.68 6 1592.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1671.28 6 1674.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1752.88 6 1756.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 0 1834.48 6 1837.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 120.88 2963.78 124.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 202.48 2963.78 205.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 284.08 2963.78 287.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 365.68 2963.78 368.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 447.28 2963.78 450.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 528.88 2963.78 532.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 610.48 2963.78 613.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 692.08 2963.78 695.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 773.68 2963.78 776.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 855.28 2963.78 858.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 936.88 2963.78 940.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1018.48 2963.78 1021.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1100.08 2963.78 1103.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1181.68 2963.78 1184.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1263.28 2963.78 1266.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1344.88 2963.78 1348.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1426.48 2963.78 1429.68 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1508.08 2963.78 1511.28 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1589.68 2963.78 1592.88 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1671.28 2963.78 1674.48 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1752.88 2963.78 1756.08 ;
    END
    PORT
      LAYER met5 ;
        RECT 2957.78 1834.48 2963.78 1837.68 ;
    END
  END VSS
  OBS
    LAYER nwell ;
     RECT  0 0 2963.78 1863.2 ;
    LAYER pwell ;
     RECT  0 0 2963.78 1863.2 ;
    LAYER li1 ;
     RECT  0 0 2963.78 1863.2 ;
    LAYER met1 ;
     RECT  0 0 2963.78 1863.2 ;
    LAYER met2 ;
     RECT  0 0 2963.78 1863.2 ;
    LAYER met3 ;
     RECT  0 0 2963.78 1863.2 ;
    LAYER met4 ;
     RECT  0 0 2963.78 1863.2 ;
  END
END hsp_engine
END LIBRARY
