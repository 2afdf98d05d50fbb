# monteria_eq abstract with two faults for the abstract check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO monteria_eq
  FOREIGN monteria_eq 0 0 ;
  CLASS BLOCK ;
  SIZE 2203.2 BY 1477.98 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1620.38 1477.26 1620.58 1477.98 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1438.38 1477.26 1438.58 1477.98 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1427.42 1477.26 1427.62 1477.98 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1619.42 1477.26 1619.62 1477.98 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1426.46 1477.26 1426.66 1477.98 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1425.5 1477.26 1425.7 1477.98 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1424.54 1477.26 1424.74 1477.98 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1423.58 1477.26 1423.78 1477.98 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1422.62 1477.26 1422.82 1477.98 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1421.66 1477.26 1421.86 1477.98 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1473.5 1477.26 1473.7 1477.98 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1429.34 1477.26 1429.54 1477.98 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1618.46 1477.26 1618.66 1477.98 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1430.3 1477.26 1430.5 1477.98 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1431.26 1477.26 1431.46 1477.98 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1432.22 1477.26 1432.42 1477.98 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1433.18 1477.26 1433.38 1477.98 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1434.14 1477.26 1434.34 1477.98 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1435.1 1477.26 1435.3 1477.98 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1436.06 1477.26 1436.26 1477.98 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1437.02 1477.26 1437.22 1477.98 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1437.98 1477.26 1438.18 1477.98 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1438.94 1477.26 1439.14 1477.98 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1439.9 1477.26 1440.1 1477.98 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1440.86 1477.26 1441.06 1477.98 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1441.82 1477.26 1442.02 1477.98 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1442.78 1477.26 1442.98 1477.98 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1443.74 1477.26 1443.94 1477.98 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1444.7 1477.26 1444.9 1477.98 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1445.66 1477.26 1445.86 1477.98 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1446.62 1477.26 1446.82 1477.98 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1447.58 1477.26 1447.78 1477.98 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1448.54 1477.26 1448.74 1477.98 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1449.5 1477.26 1449.7 1477.98 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1450.46 1477.26 1450.66 1477.98 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1451.42 1477.26 1451.62 1477.98 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1452.38 1477.26 1452.58 1477.98 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1453.34 1477.26 1453.54 1477.98 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1454.3 1477.26 1454.5 1477.98 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1455.26 1477.26 1455.46 1477.98 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1456.22 1477.26 1456.42 1477.98 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1457.18 1477.26 1457.38 1477.98 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1458.14 1477.26 1458.34 1477.98 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1459.1 1477.26 1459.3 1477.98 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1460.06 1477.26 1460.26 1477.98 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1461.02 1477.26 1461.22 1477.98 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1461.98 1477.26 1462.18 1477.98 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1462.94 1477.26 1463.14 1477.98 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1463.9 1477.26 1464.1 1477.98 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1617.5 1477.26 1617.7 1477.98 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1616.54 1477.26 1616.74 1477.98 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1615.58 1477.26 1615.78 1477.98 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1614.62 1477.26 1614.82 1477.98 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1613.66 1477.26 1613.86 1477.98 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1612.7 1477.26 1612.9 1477.98 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1611.74 1477.26 1611.94 1477.98 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1610.78 1477.26 1610.98 1477.98 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1609.82 1477.26 1610.02 1477.98 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1608.86 1477.26 1609.06 1477.98 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1464.86 1477.26 1465.06 1477.98 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1607.9 1477.26 1608.1 1477.98 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1606.94 1477.26 1607.14 1477.98 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1605.98 1477.26 1606.18 1477.98 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1605.02 1477.26 1605.22 1477.98 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1604.06 1477.26 1604.26 1477.98 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1603.1 1477.26 1603.3 1477.98 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1602.14 1477.26 1602.34 1477.98 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1601.18 1477.26 1601.38 1477.98 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1600.22 1477.26 1600.42 1477.98 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1599.26 1477.26 1599.46 1477.98 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1465.82 1477.26 1466.02 1477.98 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1598.3 1477.26 1598.5 1477.98 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1597.34 1477.26 1597.54 1477.98 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1466.78 1477.26 1466.98 1477.98 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1467.74 1477.26 1467.94 1477.98 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1468.7 1477.26 1468.9 1477.98 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1596.38 1477.26 1596.58 1477.98 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1595.42 1477.26 1595.62 1477.98 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1594.46 1477.26 1594.66 1477.98 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1593.5 1477.26 1593.7 1477.98 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1469.66 1477.26 1469.86 1477.98 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal2 ;
        RECT  624.86 0 625.06 0.72 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  1470.62 1477.26 1470.82 1477.98 ;
    END
  END irq
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal2 ;
        RECT  1471.58 1477.26 1471.78 1477.98 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  1472.54 1477.26 1472.74 1477.98 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  734.3 0 734.5 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  736.22 0 736.42 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  625.82 0 626.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  626.78 0 626.98 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  627.74 0 627.94 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  628.7 0 628.9 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  629.66 0 629.86 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.3146 ;
    PORT
      LAYER Metal2 ;
        RECT  630.62 0 630.82 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  631.58 0 631.78 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.3146 ;
    PORT
      LAYER Metal2 ;
        RECT  632.54 0 632.74 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  623.9 0 624.1 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  622.94 0 623.14 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  621.02 0 621.22 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  617.18 0 617.38 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  619.1 0 619.3 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  621.98 0 622.18 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  618.14 0 618.34 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  620.06 0 620.26 0.72 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.26 0.72 696.46 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 739.1 0.72 739.3 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 717.26 0.72 717.46 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.1 0.72 697.3 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.5 0.72 705.7 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 741.62 0.72 741.82 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.46 0.72 742.66 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.94 0.72 698.14 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 743.3 0.72 743.5 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.14 0.72 744.34 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.98 0.72 745.18 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 736.58 0.72 736.78 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 715.58 0.72 715.78 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 746.66 0.72 746.86 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.5 0.72 747.7 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 735.74 0.72 735.94 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 704.66 0.72 704.86 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 714.74 0.72 714.94 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 727.34 0.72 727.54 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 734.9 0.72 735.1 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.86 0.72 751.06 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.62 0.72 699.82 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 713.9 0.72 714.1 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 734.06 0.72 734.26 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 753.38 0.72 753.58 ;
    END
  END smp_data[31]
  PIN smp_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 728.18 0.72 728.38 ;
    END
  END smp_data[32]
  PIN smp_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.06 0.72 755.26 ;
    END
  END smp_data[33]
  PIN smp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 713.06 0.72 713.26 ;
    END
  END smp_data[34]
  PIN smp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.9 0.72 756.1 ;
    END
  END smp_data[35]
  PIN smp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 703.82 0.72 704.02 ;
    END
  END smp_data[36]
  PIN smp_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 751.7 0.72 751.9 ;
    END
  END smp_data[37]
  PIN smp_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 732.38 0.72 732.58 ;
    END
  END smp_data[38]
  PIN smp_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 712.22 0.72 712.42 ;
    END
  END smp_data[39]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.26 0.72 759.46 ;
    END
  END smp_data[3]
  PIN smp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 760.1 0.72 760.3 ;
    END
  END smp_data[40]
  PIN smp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 731.54 0.72 731.74 ;
    END
  END smp_data[41]
  PIN smp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 756.74 0.72 756.94 ;
    END
  END smp_data[42]
  PIN smp_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 711.38 0.72 711.58 ;
    END
  END smp_data[43]
  PIN smp_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 762.62 0.72 762.82 ;
    END
  END smp_data[44]
  PIN smp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 730.7 0.72 730.9 ;
    END
  END smp_data[45]
  PIN smp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.46 0.72 763.66 ;
    END
  END smp_data[46]
  PIN smp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 702.98 0.72 703.18 ;
    END
  END smp_data[47]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 710.54 0.72 710.74 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 729.86 0.72 730.06 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.98 0.72 766.18 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 748.34 0.72 748.54 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 738.26 0.72 738.46 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 729.02 0.72 729.22 ;
    END
  END smp_data[9]
  PIN smp_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 766.82 0.72 767.02 ;
    END
  END smp_last
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.14 0.72 765.34 ;
    END
  END smp_ready
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 740.78 0.72 740.98 ;
    END
  END smp_valid
  PIN soft_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 750.02 2203.2 750.22 ;
    END
  END soft_data[0]
  PIN soft_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 747.5 2203.2 747.7 ;
    END
  END soft_data[10]
  PIN soft_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 738.26 2203.2 738.46 ;
    END
  END soft_data[11]
  PIN soft_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 744.98 2203.2 745.18 ;
    END
  END soft_data[12]
  PIN soft_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 741.62 2203.2 741.82 ;
    END
  END soft_data[13]
  PIN soft_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 739.94 2203.2 740.14 ;
    END
  END soft_data[14]
  PIN soft_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 735.74 2203.2 735.94 ;
    END
  END soft_data[15]
  PIN soft_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 734.9 2203.2 735.1 ;
    END
  END soft_data[16]
  PIN soft_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 745.82 2203.2 746.02 ;
    END
  END soft_data[17]
  PIN soft_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 740.78 2203.2 740.98 ;
    END
  END soft_data[18]
  PIN soft_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 733.22 2203.2 733.42 ;
    END
  END soft_data[19]
  PIN soft_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 749.18 2203.2 749.38 ;
    END
  END soft_data[1]
  PIN soft_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 742.46 2203.2 742.66 ;
    END
  END soft_data[20]
  PIN soft_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 748.34 2203.2 748.54 ;
    END
  END soft_data[21]
  PIN soft_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 731.54 2203.2 731.74 ;
    END
  END soft_data[22]
  PIN soft_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 739.1 2203.2 739.3 ;
    END
  END soft_data[23]
  PIN soft_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 730.7 2203.2 730.9 ;
    END
  END soft_data[2]
  PIN soft_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 746.66 2203.2 746.86 ;
    END
  END soft_data[3]
  PIN soft_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 737.42 2203.2 737.62 ;
    END
  END soft_data[4]
  PIN soft_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 729.86 2203.2 730.06 ;
    END
  END soft_data[5]
  PIN soft_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 736.58 2203.2 736.78 ;
    END
  END soft_data[6]
  PIN soft_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 743.3 2203.2 743.5 ;
    END
  END soft_data[7]
  PIN soft_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 729.02 2203.2 729.22 ;
    END
  END soft_data[8]
  PIN soft_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 732.38 2203.2 732.58 ;
    END
  END soft_data[9]
  PIN soft_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 734.06 2203.2 734.26 ;
    END
  END soft_last
  PIN soft_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 744.14 2203.2 744.34 ;
    END
  END soft_ready
  PIN soft_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  2202.48 728.18 2203.2 728.38 ;
    END
  END soft_valid
  PIN tap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 709.7 0.72 709.9 ;
    END
  END tap_data[0]
  PIN tap_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 761.78 0.72 761.98 ;
    END
  END tap_data[10]
  PIN tap_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 770.18 0.72 770.38 ;
    END
  END tap_data[11]
  PIN tap_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 758.42 0.72 758.62 ;
    END
  END tap_data[12]
  PIN tap_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 702.14 0.72 702.34 ;
    END
  END tap_data[13]
  PIN tap_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 723.14 0.72 723.34 ;
    END
  END tap_data[14]
  PIN tap_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 767.66 0.72 767.86 ;
    END
  END tap_data[15]
  PIN tap_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 752.54 0.72 752.74 ;
    END
  END tap_data[16]
  PIN tap_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 726.5 0.72 726.7 ;
    END
  END tap_data[17]
  PIN tap_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.86 0.72 772.06 ;
    END
  END tap_data[18]
  PIN tap_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 749.18 0.72 749.38 ;
    END
  END tap_data[19]
  PIN tap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.78 0.72 698.98 ;
    END
  END tap_data[1]
  PIN tap_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 725.66 0.72 725.86 ;
    END
  END tap_data[20]
  PIN tap_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 708.86 0.72 709.06 ;
    END
  END tap_data[21]
  PIN tap_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.54 0.72 773.74 ;
    END
  END tap_data[22]
  PIN tap_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.38 0.72 774.58 ;
    END
  END tap_data[23]
  PIN tap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 724.82 0.72 725.02 ;
    END
  END tap_data[24]
  PIN tap_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 739.94 0.72 740.14 ;
    END
  END tap_data[25]
  PIN tap_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 769.34 0.72 769.54 ;
    END
  END tap_data[26]
  PIN tap_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 760.94 0.72 761.14 ;
    END
  END tap_data[27]
  PIN tap_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 723.98 0.72 724.18 ;
    END
  END tap_data[28]
  PIN tap_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.7 0.72 772.9 ;
    END
  END tap_data[29]
  PIN tap_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 775.22 0.72 775.42 ;
    END
  END tap_data[2]
  PIN tap_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 701.3 0.72 701.5 ;
    END
  END tap_data[30]
  PIN tap_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 708.02 0.72 708.22 ;
    END
  END tap_data[31]
  PIN tap_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 737.42 0.72 737.62 ;
    END
  END tap_data[32]
  PIN tap_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.46 0.72 721.66 ;
    END
  END tap_data[33]
  PIN tap_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 764.3 0.72 764.5 ;
    END
  END tap_data[34]
  PIN tap_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 722.3 0.72 722.5 ;
    END
  END tap_data[35]
  PIN tap_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 754.22 0.72 754.42 ;
    END
  END tap_data[36]
  PIN tap_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 777.74 0.72 777.94 ;
    END
  END tap_data[37]
  PIN tap_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 778.58 0.72 778.78 ;
    END
  END tap_data[38]
  PIN tap_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 716.42 0.72 716.62 ;
    END
  END tap_data[39]
  PIN tap_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 779.42 0.72 779.62 ;
    END
  END tap_data[3]
  PIN tap_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 780.26 0.72 780.46 ;
    END
  END tap_data[40]
  PIN tap_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 707.18 0.72 707.38 ;
    END
  END tap_data[41]
  PIN tap_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 720.62 0.72 720.82 ;
    END
  END tap_data[42]
  PIN tap_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.02 0.72 771.22 ;
    END
  END tap_data[43]
  PIN tap_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.9 0.72 777.1 ;
    END
  END tap_data[44]
  PIN tap_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.06 0.72 776.26 ;
    END
  END tap_data[45]
  PIN tap_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 719.78 0.72 719.98 ;
    END
  END tap_data[46]
  PIN tap_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 757.58 0.72 757.78 ;
    END
  END tap_data[47]
  PIN tap_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.5 0.72 768.7 ;
    END
  END tap_data[4]
  PIN tap_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.02 0.72 750.22 ;
    END
  END tap_data[5]
  PIN tap_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 718.94 0.72 719.14 ;
    END
  END tap_data[6]
  PIN tap_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 706.34 0.72 706.54 ;
    END
  END tap_data[7]
  PIN tap_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 745.82 0.72 746.02 ;
    END
  END tap_data[8]
  PIN tap_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 733.22 0.72 733.42 ;
    END
  END tap_data[9]
  PIN tap_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 718.1 0.72 718.3 ;
    END
  END tap_last
  PIN tap_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.46 0.72 700.66 ;
    END
  END tap_ready
  PIN tap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.3146 ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.1 0.72 781.3 ;
    END
  END tap_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  735.26 0 735.46 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2139.38 10.71 2141.58 1466.86 ;
        RECT  2063.78 10.71 2065.98 1466.86 ;
        RECT  1988.18 10.71 1990.38 1466.86 ;
        RECT  1912.58 10.71 1914.78 1466.86 ;
        RECT  1836.98 10.71 1839.18 1466.86 ;
        RECT  1761.38 10.71 1763.58 1466.86 ;
        RECT  1685.78 10.71 1687.98 1466.86 ;
        RECT  1610.18 10.71 1612.38 1466.86 ;
        RECT  1534.58 10.71 1536.78 1466.86 ;
        RECT  1458.98 10.71 1461.18 1466.86 ;
        RECT  1383.38 11.12 1385.58 1466.86 ;
        RECT  1307.78 11.12 1309.98 1466.86 ;
        RECT  1232.18 11.12 1234.38 1466.86 ;
        RECT  1156.58 11.12 1158.78 1466.86 ;
        RECT  1080.98 11.12 1083.18 1466.86 ;
        RECT  1005.38 11.12 1007.58 1466.86 ;
        RECT  929.78 11.12 931.98 1466.86 ;
        RECT  854.18 11.12 856.38 1466.86 ;
        RECT  778.58 11.12 780.78 1466.86 ;
        RECT  702.98 10.71 705.18 1466.86 ;
        RECT  627.38 10.71 629.58 1466.86 ;
        RECT  551.78 11.12 553.98 1466.86 ;
        RECT  476.18 11.12 478.38 1466.86 ;
        RECT  400.58 11.12 402.78 1466.86 ;
        RECT  324.98 11.12 327.18 1466.86 ;
        RECT  249.38 11.12 251.58 1466.86 ;
        RECT  173.78 11.12 175.98 1466.86 ;
        RECT  98.18 11.12 100.38 1466.86 ;
        RECT  22.58 11.12 24.78 1466.86 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2145.58 11.12 2147.78 1467.27 ;
        RECT  2069.98 11.12 2072.18 1467.27 ;
        RECT  1994.38 11.12 1996.58 1467.27 ;
        RECT  1918.78 11.12 1920.98 1467.27 ;
        RECT  1843.18 11.12 1845.38 1467.27 ;
        RECT  1767.58 11.12 1769.78 1467.27 ;
        RECT  1691.98 11.12 1694.18 1467.27 ;
        RECT  1616.38 11.12 1618.58 1467.27 ;
        RECT  1540.78 11.12 1542.98 1467.27 ;
        RECT  1465.18 11.12 1467.38 1467.27 ;
        RECT  1389.58 11.12 1391.78 1466.86 ;
        RECT  1313.98 11.12 1316.18 1466.86 ;
        RECT  1238.38 11.12 1240.58 1466.86 ;
        RECT  1162.78 11.12 1164.98 1466.86 ;
        RECT  1087.18 11.12 1089.38 1466.86 ;
        RECT  1011.58 11.12 1013.78 1466.86 ;
        RECT  935.98 11.12 938.18 1466.86 ;
        RECT  860.38 11.12 862.58 1466.86 ;
        RECT  784.78 11.12 786.98 1466.86 ;
        RECT  709.18 11.12 711.38 1466.86 ;
        RECT  633.58 11.12 635.78 1466.86 ;
        RECT  557.98 11.12 560.18 1466.86 ;
        RECT  482.38 11.12 484.58 1466.86 ;
        RECT  406.78 11.12 408.98 1466.86 ;
        RECT  331.18 11.12 333.38 1466.86 ;
        RECT  255.58 11.12 257.78 1466.86 ;
        RECT  179.98 11.12 182.18 1466.86 ;
        RECT  104.38 11.12 106.58 1466.86 ;
        RECT  28.78 11.12 30.98 1466.86 ;
    END
  END VDD
  OBS
    LAYER TopMetal2 ;
     RECT  1000 600 1200 800 ;
    LAYER Metal1 ;
     RECT  0 0 2203.2 1477.98 ;
    LAYER Metal2 ;
     RECT  0 0 2203.2 1477.98 ;
    LAYER Metal3 ;
     RECT  0 0 2203.2 1477.98 ;
    LAYER Metal4 ;
     RECT  0 0 2203.2 1477.98 ;
    LAYER Metal5 ;
     RECT  0 0 2203.2 1477.98 ;
    LAYER TopMetal1 ;
     RECT  0 0 2203.2 1477.98 ;
  END
END monteria_eq
END LIBRARY
