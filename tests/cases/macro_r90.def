# tofh_core outline, rows, macros and pins, with bank 3 turned R90 (DEF orientation W)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tofh_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2347380 2347380 ) ;
ROW ROW_0 CoreSite 10080 2010960 FS DO 308 BY 70 STEP 480 3780 ;
ROW ROW_1 CoreSite 10080 11340 N DO 1820 BY 114 STEP 480 3780 ;
ROW ROW_2 CoreSite 10080 619920 FS DO 1820 BY 114 STEP 480 3780 ;
ROW ROW_3 CoreSite 10080 1296540 N DO 1820 BY 114 STEP 480 3780 ;
ROW ROW_4 CoreSite 10080 1905120 FS DO 1820 BY 28 STEP 480 3780 ;
ROW ROW_5 CoreSite 10080 2275560 FS DO 1820 BY 16 STEP 480 3780 ;
ROW ROW_6 CoreSite 10080 442260 N DO 4844 BY 47 STEP 480 3780 ;
ROW ROW_7 CoreSite 10080 1050840 FS DO 4844 BY 65 STEP 480 3780 ;
ROW ROW_8 CoreSite 10080 1727460 N DO 4844 BY 47 STEP 480 3780 ;
COMPONENTS 9 ;
    - g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 903920 1927800 ) N ;
    - g_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 903920 1319220 ) FS ;
    - g_bank\[2\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1629680 1927800 ) N ;
    - g_bank\[3\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1629680 1319220 ) W ;
    - g_bank\[4\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 903920 642600 ) N ;
    - g_bank\[5\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 903920 34020 ) FS ;
    - g_bank\[6\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1629680 642600 ) N ;
    - g_bank\[7\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1629680 34020 ) FS ;
    - u_event_fifo.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 178160 2033640 ) N ;
END COMPONENTS
PINS 62 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 29760 2347020 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 2317140 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 517440 360 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1236900 ) N ;
    - link_data[10] + NET link_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1872360 ) N ;
    - link_data[11] + NET link_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1935780 ) N ;
    - link_data[12] + NET link_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1999620 ) N ;
    - link_data[13] + NET link_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 2063040 ) N ;
    - link_data[14] + NET link_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 2126460 ) N ;
    - link_data[15] + NET link_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 2190300 ) N ;
    - link_data[16] + NET link_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 83040 2347020 ) N ;
    - link_data[17] + NET link_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 136320 2347020 ) N ;
    - link_data[18] + NET link_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 190080 2347020 ) N ;
    - link_data[19] + NET link_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 243360 2347020 ) N ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1300740 ) N ;
    - link_data[20] + NET link_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 296640 2347020 ) N ;
    - link_data[21] + NET link_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 349920 2347020 ) N ;
    - link_data[22] + NET link_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 403200 2347020 ) N ;
    - link_data[23] + NET link_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 456480 2347020 ) N ;
    - link_data[24] + NET link_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 510240 2347020 ) N ;
    - link_data[25] + NET link_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 563520 2347020 ) N ;
    - link_data[26] + NET link_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 616800 2347020 ) N ;
    - link_data[27] + NET link_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 670080 2347020 ) N ;
    - link_data[28] + NET link_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 723360 2347020 ) N ;
    - link_data[29] + NET link_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 776640 2347020 ) N ;
    - link_data[2] + NET link_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1364160 ) N ;
    - link_data[30] + NET link_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 830400 2347020 ) N ;
    - link_data[31] + NET link_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 883680 2347020 ) N ;
    - link_data[3] + NET link_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1427580 ) N ;
    - link_data[4] + NET link_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1491000 ) N ;
    - link_data[5] + NET link_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1554840 ) N ;
    - link_data[6] + NET link_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1618260 ) N ;
    - link_data[7] + NET link_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1681680 ) N ;
    - link_data[8] + NET link_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1745520 ) N ;
    - link_data[9] + NET link_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1808940 ) N ;
    - link_rst_n + NET link_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1173480 ) N ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 2253720 ) N ;
    - rdo_clk + NET rdo_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1180620 ) N ;
    - rdo_data[0] + NET rdo_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1299060 ) N ;
    - rdo_data[10] + NET rdo_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1121820 ) N ;
    - rdo_data[11] + NET rdo_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1106700 ) N ;
    - rdo_data[12] + NET rdo_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1092000 ) N ;
    - rdo_data[13] + NET rdo_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1077300 ) N ;
    - rdo_data[14] + NET rdo_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1062600 ) N ;
    - rdo_data[15] + NET rdo_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1047900 ) N ;
    - rdo_data[1] + NET rdo_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1284360 ) N ;
    - rdo_data[2] + NET rdo_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1269660 ) N ;
    - rdo_data[3] + NET rdo_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1254540 ) N ;
    - rdo_data[4] + NET rdo_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1239840 ) N ;
    - rdo_data[5] + NET rdo_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1225140 ) N ;
    - rdo_data[6] + NET rdo_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1210440 ) N ;
    - rdo_data[7] + NET rdo_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1195740 ) N ;
    - rdo_data[8] + NET rdo_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1151220 ) N ;
    - rdo_data[9] + NET rdo_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1136520 ) N ;
    - rdo_valid + NET rdo_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2347020 1165920 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 639840 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 883680 360 ) N ;
    - spi_cs_n + NET spi_cs_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 151680 360 ) N ;
    - spi_miso + NET spi_miso + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 395520 360 ) N ;
    - spi_mosi + NET spi_mosi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 273600 360 ) N ;
    - spi_sck + NET spi_sck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 29760 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 761760 360 ) N ;
END PINS
END DESIGN
