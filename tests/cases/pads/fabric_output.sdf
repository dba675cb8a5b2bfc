(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$bus_forward_clk/CLKO pb_clk\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO pb_first\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO pb_read\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO pb_write\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO pb_abort\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO pb_done\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO pb_valid\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[0\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[10\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[11\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[12\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[13\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[14\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[15\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[16\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[17\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[18\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[19\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[1\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[20\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[21\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[22\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[23\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[24\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[25\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[26\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[27\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[28\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[29\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[2\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[30\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[31\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[32\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[33\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[34\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[35\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[3\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[4\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[5\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[6\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[7\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[8\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO u_bus.pin\[9\].pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_bus.pin\[35\].pad\$IOL/IOLTO u_bus.pin\[35\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[34\].pad\$IOL/IOLTO u_bus.pin\[34\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[33\].pad\$IOL/IOLTO u_bus.pin\[33\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[32\].pad\$IOL/IOLTO u_bus.pin\[32\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[31\].pad\$IOL/IOLTO u_bus.pin\[31\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[30\].pad\$IOL/IOLTO u_bus.pin\[30\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[2\].pad\$IOL/IOLTO u_bus.pin\[2\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[2\].pad\$IOL/IOLDO u_bus.pin\[2\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[29\].pad\$IOL/IOLTO u_bus.pin\[29\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[28\].pad\$IOL/IOLTO u_bus.pin\[28\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[27\].pad\$IOL/IOLTO u_bus.pin\[27\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[27\].pad\$IOL/IOLDO u_bus.pin\[27\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[26\].pad\$IOL/IOLTO u_bus.pin\[26\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[26\].pad\$IOL/IOLDO u_bus.pin\[26\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[25\].pad\$IOL/IOLTO u_bus.pin\[25\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[25\].pad\$IOL/IOLDO u_bus.pin\[25\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[24\].pad\$IOL/IOLTO u_bus.pin\[24\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[24\].pad\$IOL/IOLDO u_bus.pin\[24\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[23\].pad\$IOL/IOLTO u_bus.pin\[23\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[23\].pad\$IOL/IOLDO u_bus.pin\[23\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[22\].pad\$IOL/IOLTO u_bus.pin\[22\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[22\].pad\$IOL/IOLDO u_bus.pin\[22\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[21\].pad\$IOL/IOLTO u_bus.pin\[21\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[21\].pad\$IOL/IOLDO u_bus.pin\[21\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[20\].pad\$IOL/IOLTO u_bus.pin\[20\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[20\].pad\$IOL/IOLDO u_bus.pin\[20\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[1\].pad\$IOL/IOLTO u_bus.pin\[1\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[1\].pad\$IOL/IOLDO u_bus.pin\[1\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[19\].pad\$IOL/IOLTO u_bus.pin\[19\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[19\].pad\$IOL/IOLDO u_bus.pin\[19\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[18\].pad\$IOL/IOLTO u_bus.pin\[18\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[18\].pad\$IOL/IOLDO u_bus.pin\[18\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[17\].pad\$IOL/IOLTO u_bus.pin\[17\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[17\].pad\$IOL/IOLDO u_bus.pin\[17\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[16\].pad\$IOL/IOLTO u_bus.pin\[16\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[16\].pad\$IOL/IOLDO u_bus.pin\[16\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[15\].pad\$IOL/IOLTO u_bus.pin\[15\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT \$PACKER_VCC/F spare\[0\]\$tr_io/I (663:753:843) (663:753:843))
        (INTERCONNECT \$PACKER_VCC/F pb_clk\$tr_io\$IOL/TXDATA1 (751:840:929) (751:840:929))
        (INTERCONNECT u_bus.pin\[15\].pad\$IOL/IOLDO u_bus.pin\[15\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT \$PACKER_GND/F spare\[2\]\$tr_io/I (1688:1811:1934) (1688:1811:1934))
        (INTERCONNECT \$PACKER_GND/F pb_clk\$tr_io\$IOL/LSR (2150:2273:2397) (2150:2273:2397))
        (INTERCONNECT \$PACKER_GND/F pb_clk\$tr_io\$IOL/TXDATA0 (2347:2507:2668) (2347:2507:2668))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[9\].pad\$IOL/LSR (2291:2400:2510) (2291:2400:2510))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[8\].pad\$IOL/LSR (2291:2400:2510) (2291:2400:2510))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[7\].pad\$IOL/LSR (2465:2587:2709) (2465:2587:2709))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[6\].pad\$IOL/LSR (3395:3529:3664) (3395:3529:3664))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[5\].pad\$IOL/LSR (3395:3529:3664) (3395:3529:3664))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[4\].pad\$IOL/LSR (3418:3569:3720) (3418:3569:3720))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[3\].pad\$IOL/LSR (3395:3531:3667) (3395:3531:3667))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[35\].pad/I (1167:1285:1404) (1167:1285:1404))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[35\].pad\$IOL/LSR (870:933:997) (870:933:997))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[34\].pad/I (1170:1289:1409) (1170:1289:1409))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[34\].pad\$IOL/LSR (1039:1108:1177) (1039:1108:1177))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[33\].pad/I (1001:1111:1222) (1001:1111:1222))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[33\].pad\$IOL/LSR (870:931:992) (870:931:992))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[32\].pad/I (1006:1117:1229) (1006:1117:1229))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[32\].pad\$IOL/LSR (869:928:988) (869:928:988))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[31\].pad/I (1020:1142:1265) (1020:1142:1265))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[31\].pad\$IOL/LSR (839:907:976) (839:907:976))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[30\].pad/I (984:1102:1221) (984:1102:1221))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[30\].pad\$IOL/LSR (667:723:780) (667:723:780))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[2\].pad\$IOL/LSR (3773:3926:4079) (3773:3926:4079))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[29\].pad/I (990:1111:1233) (990:1111:1233))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[29\].pad\$IOL/LSR (667:723:780) (667:723:780))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[28\].pad/I (792:891:991) (792:891:991))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[28\].pad\$IOL/LSR (664:714:765) (664:714:765))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[27\].pad\$IOL/LSR (546:598:650) (546:598:650))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[26\].pad\$IOL/LSR (1189:1269:1350) (1189:1269:1350))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[25\].pad\$IOL/LSR (1152:1231:1311) (1152:1231:1311))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[24\].pad\$IOL/LSR (1195:1281:1367) (1195:1281:1367))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[23\].pad\$IOL/LSR (1190:1275:1361) (1190:1275:1361))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[22\].pad\$IOL/LSR (1335:1404:1474) (1335:1404:1474))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[21\].pad\$IOL/LSR (1335:1404:1474) (1335:1404:1474))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[20\].pad\$IOL/LSR (1358:1444:1530) (1358:1444:1530))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[1\].pad\$IOL/LSR (3601:3742:3883) (3601:3742:3883))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[19\].pad\$IOL/LSR (1335:1406:1477) (1335:1406:1477))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[18\].pad\$IOL/LSR (1335:1406:1477) (1335:1406:1477))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[17\].pad\$IOL/LSR (1509:1592:1676) (1509:1592:1676))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[16\].pad\$IOL/LSR (1747:1831:1915) (1747:1831:1915))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[15\].pad\$IOL/LSR (1747:1831:1915) (1747:1831:1915))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[14\].pad\$IOL/LSR (1976:2083:2190) (1976:2083:2190))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[13\].pad\$IOL/LSR (2083:2178:2273) (2083:2178:2273))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[12\].pad\$IOL/LSR (2155:2282:2409) (2155:2282:2409))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[11\].pad\$IOL/LSR (2146:2272:2399) (2146:2272:2399))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[10\].pad\$IOL/LSR (2321:2453:2586) (2321:2453:2586))
        (INTERCONNECT \$PACKER_GND/F u_bus.pin\[0\].pad\$IOL/LSR (3601:3742:3883) (3601:3742:3883))
        (INTERCONNECT \$PACKER_GND/F pb_write\$tr_io\$IOL/LSR (3830:3994:4158) (3830:3994:4158))
        (INTERCONNECT \$PACKER_GND/F pb_read\$tr_io\$IOL/LSR (3775:3930:4085) (3775:3930:4085))
        (INTERCONNECT \$PACKER_GND/F pb_first\$tr_io\$IOL/LSR (3775:3930:4085) (3775:3930:4085))
        (INTERCONNECT \$PACKER_GND/F pll/STDBY (3922:4077:4232) (3922:4077:4232))
        (INTERCONNECT \$PACKER_GND/F pll/RST (4051:4260:4469) (4051:4260:4469))
        (INTERCONNECT \$PACKER_GND/F pll/PLLWAKESYNC (4056:4268:4481) (4056:4268:4481))
        (INTERCONNECT \$PACKER_GND/F pll/PHASESTEP (4090:4287:4485) (4090:4287:4485))
        (INTERCONNECT \$PACKER_GND/F pll/PHASESEL1 (4183:4401:4620) (4183:4401:4620))
        (INTERCONNECT \$PACKER_GND/F pll/PHASESEL0 (4261:4477:4693) (4261:4477:4693))
        (INTERCONNECT \$PACKER_GND/F pll/PHASELOADREG (4261:4474:4688) (4261:4474:4688))
        (INTERCONNECT \$PACKER_GND/F pll/PHASEDIR (3932:4122:4313) (3932:4122:4313))
        (INTERCONNECT \$PACKER_GND/F pll/ENCLKOS3 (4090:4287:4485) (4090:4287:4485))
        (INTERCONNECT \$PACKER_GND/F pll/ENCLKOS2 (4261:4477:4693) (4261:4477:4693))
        (INTERCONNECT \$PACKER_GND/F pll/ENCLKOS (3922:4114:4307) (3922:4114:4307))
        (INTERCONNECT \$PACKER_GND/F pll/ENCLKOP (4261:4474:4688) (4261:4474:4688))
        (INTERCONNECT u_bus.pin\[14\].pad\$IOL/IOLTO u_bus.pin\[14\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[14\].pad\$IOL/IOLDO u_bus.pin\[14\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[13\].pad\$IOL/IOLTO u_bus.pin\[13\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[13\].pad\$IOL/IOLDO u_bus.pin\[13\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[12\].pad\$IOL/IOLTO u_bus.pin\[12\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[12\].pad\$IOL/IOLDO u_bus.pin\[12\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT pb_clk\$tr_io\$IOL/IOLDO pb_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[11\].pad\$IOL/IOLTO u_bus.pin\[11\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[11\].pad\$IOL/IOLDO u_bus.pin\[11\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[10\].pad\$IOL/IOLTO u_bus.pin\[10\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[10\].pad\$IOL/IOLDO u_bus.pin\[10\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[0\].pad\$IOL/IOLTO u_bus.pin\[0\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[0\].pad\$IOL/IOLDO u_bus.pin\[0\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT pb_valid\$tr_io\$IOL/IOLDO pb_valid\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT pb_done\$tr_io\$IOL/IOLDO pb_done\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT pb_abort\$tr_io\$IOL/IOLDO pb_abort\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT pb_write\$tr_io/O pb_write\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT pb_read\$tr_io/O pb_read\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT pb_first\$tr_io/O pb_first\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[35\].pad/O u_bus.pin\[35\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[27\].pad/O u_bus.pin\[27\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[26\].pad/O u_bus.pin\[26\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[25\].pad/O u_bus.pin\[25\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[24\].pad/O u_bus.pin\[24\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[23\].pad/O u_bus.pin\[23\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[19\].pad/O u_bus.pin\[19\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[18\].pad/O u_bus.pin\[18\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[9\].pad\$IOL/IOLTO u_bus.pin\[9\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[17\].pad/O u_bus.pin\[17\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[16\].pad/O u_bus.pin\[16\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[9\].pad\$IOL/IOLDO u_bus.pin\[9\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[15\].pad/O u_bus.pin\[15\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[14\].pad/O u_bus.pin\[14\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[22\].pad/O u_bus.pin\[22\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[8\].pad\$IOL/IOLTO u_bus.pin\[8\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[13\].pad/O u_bus.pin\[13\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[12\].pad/O u_bus.pin\[12\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[8\].pad\$IOL/IOLDO u_bus.pin\[8\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[11\].pad/O u_bus.pin\[11\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[10\].pad/O u_bus.pin\[10\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[9\].pad/O u_bus.pin\[9\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[7\].pad\$IOL/IOLTO u_bus.pin\[7\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[8\].pad/O u_bus.pin\[8\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[7\].pad/O u_bus.pin\[7\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[7\].pad\$IOL/IOLDO u_bus.pin\[7\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[6\].pad/O u_bus.pin\[6\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[5\].pad/O u_bus.pin\[5\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[4\].pad/O u_bus.pin\[4\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[6\].pad\$IOL/IOLTO u_bus.pin\[6\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[21\].pad/O u_bus.pin\[21\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[3\].pad/O u_bus.pin\[3\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[6\].pad\$IOL/IOLDO u_bus.pin\[6\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[2\].pad/O u_bus.pin\[2\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[1\].pad/O u_bus.pin\[1\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[29\].pad/O u_bus.pin\[29\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[5\].pad\$IOL/IOLTO u_bus.pin\[5\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[30\].pad/O u_bus.pin\[30\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[0\].pad/O u_bus.pin\[0\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[5\].pad\$IOL/IOLDO u_bus.pin\[5\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[31\].pad/O u_bus.pin\[31\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[32\].pad/O u_bus.pin\[32\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[33\].pad/O u_bus.pin\[33\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[4\].pad\$IOL/IOLTO u_bus.pin\[4\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[34\].pad/O u_bus.pin\[34\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[28\].pad/O u_bus.pin\[28\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[4\].pad\$IOL/IOLDO u_bus.pin\[4\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_bus.pin\[20\].pad/O u_bus.pin\[20\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_bus.pin\[3\].pad\$IOL/IOLTO u_bus.pin\[3\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT \$gbuf\$bus_clk/CLKO fabric_ff/CLK (0:0:0) (0:0:0))
        (INTERCONNECT fabric_ff/Q u_bus.pin\[3\].pad/I (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT pll/CLKOS3 \$gbuf\$bus_forward_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT pll/CLKOS \$gbuf\$bus_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT ref_clk\$tr_io/O pll/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT pll/CLKOP pll/CLKFB (586:641:696) (586:641:696))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$bus_forward_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$bus_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[24\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[16\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[15\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[23\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[14\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[13\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[30\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[12\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[11\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[22\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[34\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[10\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE pb_clk\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[9\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[21\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[2\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[8\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[0\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[7\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE pb_valid\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[20\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE pb_done\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE pb_abort\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[6\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE pb_write\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[5\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE pb_first\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[1\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE pb_read\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spare\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spare\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[4\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spare\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[4\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spare\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[19\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE reset_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[29\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE ref_clk\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[3\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pb_write\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[33\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pb_valid\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[35\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pb_read\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[18\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pb_first\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[8\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pb_done\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[34\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pb_clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[5\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pb_abort\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[33\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE flag_in\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[17\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE flag_in\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[28\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[32\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[7\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[16\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[31\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[27\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[30\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[15\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[2\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[29\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[14\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[32\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[28\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[27\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[13\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[26\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[35\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[26\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[12\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[25\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[24\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[11\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[6\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[23\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[25\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[22\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[10\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[3\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[21\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[9\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[0\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_bus.pin\[31\].pad)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[20\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[1\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[19\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[18\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE u_bus.pin\[17\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fabric_ff)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (350:400:450) (350:400:450))
      )
    )
  )
)

