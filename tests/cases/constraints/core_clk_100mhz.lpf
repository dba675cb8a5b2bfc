# ============================================================================
# core_clk_100mhz.lpf  top.lpf with core_clk constrained to 100 MHz
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

FREQUENCY PORT "ref_clk"                   100.000 MHZ;
FREQUENCY NET  "core_clk"                  100.000 MHZ;
FREQUENCY NET  "bus_clk"                   100.000 MHZ;
FREQUENCY NET  "ctrl_clk"                   50.000 MHZ;
FREQUENCY NET  "bus_forward_clk"           100.000 MHZ;
FREQUENCY NET  "tx_eclk_r"                 300.000 MHZ;
FREQUENCY NET  "tx_clk_r"                  150.000 MHZ;
FREQUENCY NET  "tx_eclk_l"                 300.000 MHZ;
FREQUENCY NET  "tx_clk_l"                  150.000 MHZ;
FREQUENCY NET  "port[0].link.rx_clk"       150.000 MHZ;
FREQUENCY NET  "port[1].link.rx_clk"       150.000 MHZ;
FREQUENCY NET  "port[2].link.rx_clk"       150.000 MHZ;
FREQUENCY NET  "port[3].link.rx_clk"       150.000 MHZ;

# ============================================================================
# Reference clock, reset and start, bank 0
# ============================================================================

LOCATE COMP "ref_clk"       SITE "A6";
LOCATE COMP "reset_n"       SITE "B6";
LOCATE COMP "start_in"      SITE "E6";
IOBUF  PORT "ref_clk"       IO_TYPE=LVCMOS18;
IOBUF  PORT "reset_n"       IO_TYPE=LVCMOS18 PULLMODE=UP;
IOBUF  PORT "start_in"      IO_TYPE=LVCMOS18 PULLMODE=DOWN;

# ============================================================================
# Particle bus, banks 0 and 1
# ============================================================================

LOCATE COMP "pb_write"      SITE "D6";
LOCATE COMP "pb_read"       SITE "E7";
LOCATE COMP "pb_first"      SITE "D7";
LOCATE COMP "pb_valid"      SITE "C6";
LOCATE COMP "pb_done"       SITE "C7";
LOCATE COMP "pb_abort"      SITE "E8";
LOCATE COMP "pb_clk"        SITE "A10";
LOCATE COMP "pb_data[0]"    SITE "D8";
LOCATE COMP "pb_data[1]"    SITE "C8";
LOCATE COMP "pb_data[2]"    SITE "B8";
LOCATE COMP "pb_data[3]"    SITE "A7";
LOCATE COMP "pb_data[4]"    SITE "A8";
LOCATE COMP "pb_data[5]"    SITE "D9";
LOCATE COMP "pb_data[6]"    SITE "E9";
LOCATE COMP "pb_data[7]"    SITE "C9";
LOCATE COMP "pb_data[8]"    SITE "D10";
LOCATE COMP "pb_data[9]"    SITE "E10";
LOCATE COMP "pb_data[10]"   SITE "B9";
LOCATE COMP "pb_data[11]"   SITE "C10";
LOCATE COMP "pb_data[12]"   SITE "A9";
LOCATE COMP "pb_data[13]"   SITE "B10";
LOCATE COMP "pb_data[14]"   SITE "A11";
LOCATE COMP "pb_data[15]"   SITE "B11";
LOCATE COMP "pb_data[16]"   SITE "C11";
LOCATE COMP "pb_data[17]"   SITE "A12";
LOCATE COMP "pb_data[18]"   SITE "A13";
LOCATE COMP "pb_data[19]"   SITE "B13";
LOCATE COMP "pb_data[20]"   SITE "C13";
LOCATE COMP "pb_data[21]"   SITE "D13";
LOCATE COMP "pb_data[22]"   SITE "E13";
LOCATE COMP "pb_data[23]"   SITE "A14";
LOCATE COMP "pb_data[24]"   SITE "C14";
LOCATE COMP "pb_data[25]"   SITE "D14";
LOCATE COMP "pb_data[26]"   SITE "E14";
LOCATE COMP "pb_data[27]"   SITE "A15";
LOCATE COMP "pb_data[28]"   SITE "B15";
LOCATE COMP "pb_data[29]"   SITE "C15";
LOCATE COMP "pb_data[30]"   SITE "D15";
LOCATE COMP "pb_data[31]"   SITE "E15";
LOCATE COMP "pb_data[32]"   SITE "A16";
LOCATE COMP "pb_data[33]"   SITE "B16";
LOCATE COMP "pb_data[34]"   SITE "C16";
LOCATE COMP "pb_data[35]"   SITE "D16";
IOBUF  PORT "pb_write"      IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_read"       IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_first"      IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_valid"      IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_done"       IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_abort"      IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_clk"        IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[0]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[1]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[2]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[3]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[4]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[5]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[6]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[7]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[8]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[9]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[10]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[11]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[12]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[13]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[14]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[15]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[16]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[17]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[18]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[19]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[20]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[21]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[22]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[23]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[24]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[25]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[26]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[27]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[28]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[29]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[30]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[31]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[32]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[33]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[34]"   IO_TYPE=LVCMOS18;
IOBUF  PORT "pb_data[35]"   IO_TYPE=LVCMOS18;

# ============================================================================
# QSPI, bank 1
# ============================================================================

LOCATE COMP "qspi_sclk"     SITE "D11";
LOCATE COMP "qspi_cs_n"     SITE "E11";
LOCATE COMP "qspi_io[0]"    SITE "B12";
LOCATE COMP "qspi_io[1]"    SITE "C12";
LOCATE COMP "qspi_io[2]"    SITE "D12";
LOCATE COMP "qspi_io[3]"    SITE "E12";
IOBUF  PORT "qspi_sclk"     IO_TYPE=LVCMOS18;
IOBUF  PORT "qspi_cs_n"     IO_TYPE=LVCMOS18 PULLMODE=UP;
IOBUF  PORT "qspi_io[0]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "qspi_io[1]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "qspi_io[2]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "qspi_io[3]"    IO_TYPE=LVCMOS18;

# ============================================================================
# Configuration flash, bank 8
# ============================================================================

SYSCONFIG MASTER_SPI_PORT=DISABLE;

LOCATE COMP "flash_cs_n"    SITE "R2";
LOCATE COMP "flash_mosi"    SITE "W2";
LOCATE COMP "flash_miso"    SITE "V2";
IOBUF  PORT "flash_cs_n"    IO_TYPE=LVCMOS33;
IOBUF  PORT "flash_mosi"    IO_TYPE=LVCMOS33;
IOBUF  PORT "flash_miso"    IO_TYPE=LVCMOS33;
