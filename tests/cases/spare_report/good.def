# Two complete spare modules and four registers, the farthest (scan_reg) 15.513 um from module 00
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 50000 ) ;
COMPONENTS 53 ;
    - spare_00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_00_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 10648 10000 ) N ;
    - spare_00_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 11296 10000 ) N ;
    - spare_00_invx3_0 INVx3_ASAP7_75t_R + PLACED ( 11944 10000 ) N ;
    - spare_00_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 12592 10000 ) N ;
    - spare_00_bufx2_1 BUFx2_ASAP7_75t_R + PLACED ( 13240 10000 ) N ;
    - spare_00_bufx4_0 BUFx4_ASAP7_75t_R + PLACED ( 10000 10270 ) FS ;
    - spare_00_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 10648 10270 ) FS ;
    - spare_00_nor2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 11296 10270 ) FS ;
    - spare_00_and2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 11944 10270 ) FS ;
    - spare_00_aoi22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 12592 10270 ) FS ;
    - spare_00_oai22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 13240 10270 ) FS ;
    - spare_00_ao22x1_0 AO22x1_ASAP7_75t_R + PLACED ( 10000 10540 ) N ;
    - spare_00_oa22x2_0 OA22x2_ASAP7_75t_R + PLACED ( 10648 10540 ) N ;
    - spare_00_xor2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 11296 10540 ) N ;
    - spare_00_ao222x2_0 AO222x2_ASAP7_75t_R + PLACED ( 11944 10540 ) N ;
    - spare_00_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 12592 10540 ) N ;
    - spare_01_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - spare_01_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 30648 10000 ) N ;
    - spare_01_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 31296 10000 ) N ;
    - spare_01_invx3_0 INVx3_ASAP7_75t_R + PLACED ( 31944 10000 ) N ;
    - spare_01_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 32592 10000 ) N ;
    - spare_01_bufx2_1 BUFx2_ASAP7_75t_R + PLACED ( 33240 10000 ) N ;
    - spare_01_bufx4_0 BUFx4_ASAP7_75t_R + PLACED ( 30000 10270 ) FS ;
    - spare_01_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 30648 10270 ) FS ;
    - spare_01_nor2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 31296 10270 ) FS ;
    - spare_01_and2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 31944 10270 ) FS ;
    - spare_01_aoi22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 32592 10270 ) FS ;
    - spare_01_oai22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 33240 10270 ) FS ;
    - spare_01_ao22x1_0 AO22x1_ASAP7_75t_R + PLACED ( 30000 10540 ) N ;
    - spare_01_oa22x2_0 OA22x2_ASAP7_75t_R + PLACED ( 30648 10540 ) N ;
    - spare_01_xor2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 31296 10540 ) N ;
    - spare_01_ao222x2_0 AO222x2_ASAP7_75t_R + PLACED ( 31944 10540 ) N ;
    - spare_01_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 32592 10540 ) N ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 14000 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 16000 ) N ;
    - scan_reg SDFHx1_ASAP7_75t_R + PLACED ( 15000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 5000 5000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 5000 25000 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 25000 5000 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 25000 25000 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 45000 25000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 20054 20000 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 20108 20000 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 20162 20000 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 20216 20000 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 20270 20000 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_R + PLACED ( 22108 20000 ) N ;
    - DECAP_2 DECAPx1_ASAP7_75t_R + PLACED ( 22216 20000 ) N ;
    - u_ram ram_block + FIXED ( 50000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - spare_00_low_0 ( spare_00_tie_0 L ) ( spare_00_invx1_0 A ) ( spare_00_invx3_0 A ) ( spare_00_bufx2_0 A ) ( spare_00_bufx2_1 A ) ( spare_00_bufx4_0 A ) ( spare_00_nand2x1_0 A ) ( spare_00_nand2x1_0 B ) ( spare_00_nor2x1_0 A ) ( spare_00_nor2x1_0 B ) ( spare_00_and2x2_0 A ) ( spare_00_and2x2_0 B ) ( spare_00_aoi22x1_0 A1 ) ( spare_00_aoi22x1_0 A2 ) ( spare_00_aoi22x1_0 B1 ) ( spare_00_aoi22x1_0 B2 ) ( spare_00_oai22x1_0 A1 ) ( spare_00_oai22x1_0 A2 ) ( spare_00_oai22x1_0 B1 ) ( spare_00_oai22x1_0 B2 ) + USE SIGNAL ;
    - spare_00_low_1 ( spare_00_tie_1 L ) ( spare_00_ao22x1_0 A1 ) ( spare_00_ao22x1_0 A2 ) ( spare_00_ao22x1_0 B1 ) ( spare_00_ao22x1_0 B2 ) ( spare_00_oa22x2_0 A1 ) ( spare_00_oa22x2_0 A2 ) ( spare_00_oa22x2_0 B1 ) ( spare_00_oa22x2_0 B2 ) ( spare_00_xor2x1_0 A ) ( spare_00_xor2x1_0 B ) ( spare_00_ao222x2_0 A1 ) ( spare_00_ao222x2_0 A2 ) ( spare_00_ao222x2_0 B1 ) ( spare_00_ao222x2_0 B2 ) ( spare_00_ao222x2_0 C1 ) ( spare_00_ao222x2_0 C2 ) ( spare_00_sdfhx1_0 D ) ( spare_00_sdfhx1_0 SE ) ( spare_00_sdfhx1_0 SI ) + USE SIGNAL ;
    - spare_01_low_0 ( spare_01_tie_0 L ) ( spare_01_invx1_0 A ) ( spare_01_invx3_0 A ) ( spare_01_bufx2_0 A ) ( spare_01_bufx2_1 A ) ( spare_01_bufx4_0 A ) ( spare_01_nand2x1_0 A ) ( spare_01_nand2x1_0 B ) ( spare_01_nor2x1_0 A ) ( spare_01_nor2x1_0 B ) ( spare_01_and2x2_0 A ) ( spare_01_and2x2_0 B ) ( spare_01_aoi22x1_0 A1 ) ( spare_01_aoi22x1_0 A2 ) ( spare_01_aoi22x1_0 B1 ) ( spare_01_aoi22x1_0 B2 ) ( spare_01_oai22x1_0 A1 ) ( spare_01_oai22x1_0 A2 ) ( spare_01_oai22x1_0 B1 ) ( spare_01_oai22x1_0 B2 ) + USE SIGNAL ;
    - spare_01_low_1 ( spare_01_tie_1 L ) ( spare_01_ao22x1_0 A1 ) ( spare_01_ao22x1_0 A2 ) ( spare_01_ao22x1_0 B1 ) ( spare_01_ao22x1_0 B2 ) ( spare_01_oa22x2_0 A1 ) ( spare_01_oa22x2_0 A2 ) ( spare_01_oa22x2_0 B1 ) ( spare_01_oa22x2_0 B2 ) ( spare_01_xor2x1_0 A ) ( spare_01_xor2x1_0 B ) ( spare_01_ao222x2_0 A1 ) ( spare_01_ao222x2_0 A2 ) ( spare_01_ao222x2_0 B1 ) ( spare_01_ao222x2_0 B2 ) ( spare_01_ao222x2_0 C1 ) ( spare_01_ao222x2_0 C2 ) ( spare_01_sdfhx1_0 D ) ( spare_01_sdfhx1_0 SE ) ( spare_01_sdfhx1_0 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_00_sdfhx1_0 CLK ) ( spare_01_sdfhx1_0 CLK ) ( reg_0 CLK ) ( reg_1 CLK ) ( reg_2 CLK ) ( scan_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
