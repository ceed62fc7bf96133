(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "gearing")
  (VENDOR "gayageum-pcma")
  (PROGRAM "written by hand for signoff-faults")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT fe_clk\$tr_io/O u_clocks.rx_sync/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT u_clocks.rx_sync/ECLKO clk_rx_edge\$eclk7_0\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT clk_rx_edge\$eclk7_0\$buffer/ECLKO fe_data\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT clk_rx_edge\$eclk7_0\$buffer/ECLKO u_clocks.rx_divider/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT u_clocks.rx_divider/CDIVX \$gbuf\$clk_rx/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO fe_data\$tr_io\$IOL/CLK (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO word_TRELLIS_FF_Q/CLK (400:400:400) (400:400:400))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO word_TRELLIS_FF_Q_1/CLK (400:400:400) (400:400:400))
        (INTERCONNECT \$gbuf\$clk_rx/CLKO held_TRELLIS_FF_Q/CLK (420:420:420) (420:420:420))
        (INTERCONNECT fe_data\$tr_io/O fe_data\$tr_io\$IOL/PADDI (0:0:0) (0:0:0))
        (INTERCONNECT fe_data\$tr_io\$IOL/RXDATA0 word_TRELLIS_FF_Q/DI (600:620:640) (600:620:640))
        (INTERCONNECT fe_data\$tr_io\$IOL/RXDATA1 word_TRELLIS_FF_Q_1/DI (650:670:690) (650:670:690))
        (INTERCONNECT word_TRELLIS_FF_Q/Q held_TRELLIS_FF_Q/DI (300:320:340) (300:320:340))
        (INTERCONNECT idx_clk\$tr_io/O \$gbuf\$idx_clk/CLKI (500:500:500) (500:500:500))
        (INTERCONNECT \$gbuf\$idx_clk/CLKO idx_data\$tr_io\$IOL/CLK (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$idx_clk/CLKO idx_word_TRELLIS_FF_Q/CLK (350:350:350) (350:350:350))
        (INTERCONNECT idx_data\$tr_io/O idx_data\$tr_io\$IOL/PADDI (0:0:0) (0:0:0))
        (INTERCONNECT idx_data\$tr_io\$IOL/INDD idx_data\$tr_io\$IOL/DI (1400:1450:1500) (1400:1450:1500))
        (INTERCONNECT idx_data\$tr_io\$IOL/INFF idx_word_TRELLIS_FF_Q/DI (500:520:540) (500:520:540))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE fe_clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE fe_data\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE idx_clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE idx_data\$tr_io)
    )
  (CELL
    (CELLTYPE "ECLKSYNCB")
    (INSTANCE u_clocks.rx_sync)
    )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE clk_rx_edge\$eclk7_0\$buffer)
    )
  (CELL
    (CELLTYPE "CLKDIVF")
    (INSTANCE u_clocks.rx_divider)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_rx)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$idx_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE fe_data\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA2 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA3 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE idx_data\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE held_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE idx_word_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
)
