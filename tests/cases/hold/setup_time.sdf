// ============================================================================
// setup_time.sdf  clean.sdf with a 300 ps setup time on ff_capture's DI
// ============================================================================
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
        (INTERCONNECT ref_clk\$tr_io/O pll_a/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT ref_clk\$tr_io/O pll_b/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT pll_a/CLKOP \$gbuf\$clk_a/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT pll_a/CLKOS \$gbuf\$clk_b/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT pll_b/CLKOP \$gbuf\$clk_c/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ff_launch/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ff_capture/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ff_input/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO ff_related/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_c/CLKO ff_async/CLK (800:850:900) (800:850:900))
        (INTERCONNECT ff_launch/Q lut_mid/A (240:260:280) (240:260:280))
        (INTERCONNECT lut_mid/F ff_capture/DI (0:0:0) (0:0:0))
        (INTERCONNECT ff_launch/Q ff_related/M (250:262:275) (250:262:275))
        (INTERCONNECT ff_capture/Q ff_async/M (50:60:70) (50:60:70))
        (INTERCONNECT data_in\$tr_io/O ff_input/M (500:550:600) (500:550:600))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE ref_clk\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data_in\$tr_io)
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll_a)
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll_b)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_c)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ff_launch)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut_mid)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ff_capture)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (300:300:300) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (300:300:300) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ff_related)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ff_async)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ff_input)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
)
