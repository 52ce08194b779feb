# keelback-od pin and clock constraints, LFE5U-85F CABGA554

# oscillator, bank 1
LOCATE COMP "osc_25m" SITE "A24";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25 MHZ;

# sensor input, bank 7
LOCATE COMP "sensor_pclk" SITE "C2";
IOBUF PORT "sensor_pclk" IO_TYPE=LVCMOS18;
FREQUENCY PORT "sensor_pclk" 74.25 MHZ;
LOCATE COMP "sensor_data[0]" SITE "C4";
LOCATE COMP "sensor_data[1]" SITE "C3";
LOCATE COMP "sensor_data[2]" SITE "D4";
LOCATE COMP "sensor_data[3]" SITE "D3";
LOCATE COMP "sensor_data[4]" SITE "B1";
LOCATE COMP "sensor_data[5]" SITE "B3";
LOCATE COMP "sensor_data[6]" SITE "D2";
LOCATE COMP "sensor_data[7]" SITE "E1";
LOCATE COMP "sensor_data[8]" SITE "E3";
LOCATE COMP "sensor_data[9]" SITE "D1";
IOBUF PORT "sensor_data[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[6]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[7]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[8]" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_data[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "sensor_lv" SITE "F2";
LOCATE COMP "sensor_fv" SITE "F1";
IOBUF PORT "sensor_lv" IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_fv" IO_TYPE=LVCMOS18;

# video output, bank 2
LOCATE COMP "video_pclk" SITE "C23";
IOBUF PORT "video_pclk" IO_TYPE=LVCMOS18;
LOCATE COMP "video_data[0]" SITE "C24";
LOCATE COMP "video_data[1]" SITE "D23";
LOCATE COMP "video_data[2]" SITE "D24";
LOCATE COMP "video_data[3]" SITE "B26";
LOCATE COMP "video_data[4]" SITE "B24";
LOCATE COMP "video_data[5]" SITE "D25";
LOCATE COMP "video_data[6]" SITE "E26";
LOCATE COMP "video_data[7]" SITE "E24";
LOCATE COMP "video_data[8]" SITE "D26";
LOCATE COMP "video_data[9]" SITE "F25";
IOBUF PORT "video_data[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[6]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[7]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[8]" IO_TYPE=LVCMOS18;
IOBUF PORT "video_data[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "video_lv" SITE "F26";
LOCATE COMP "video_fv" SITE "E23";
IOBUF PORT "video_lv" IO_TYPE=LVCMOS18;
IOBUF PORT "video_fv" IO_TYPE=LVCMOS18;

# SPI register bus, bank 0
LOCATE COMP "spi_sck" SITE "A12";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
FREQUENCY PORT "spi_sck" 25 MHZ;
LOCATE COMP "spi_cs_n" SITE "A11";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "A13";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "A10";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;

# side-band pins, bank 0
LOCATE COMP "irq_n" SITE "C10";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sensor_reset_n" SITE "B10";
IOBUF PORT "sensor_reset_n" IO_TYPE=LVCMOS33;
