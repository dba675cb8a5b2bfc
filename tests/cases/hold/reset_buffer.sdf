// ============================================================================
// reset_buffer.sdf  A register drives a reset through a DCCA onto a global
// net, as the core reset does, and the reset reaches a register's data
// input through one LUT: 395 + 1800 + 0 + 180 + 0 = 2375 ps of arrival at
// the max delays, which tests/scripts/test_setup_paths.py checks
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
        (INTERCONNECT pll_a/CLKOP \$gbuf\$clk_a/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ff_reset/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ff_capture/CLK (0:0:0) (0:0:0))
        (INTERCONNECT ff_reset/Q reset_buffer/CLKI (1700:1750:1800) (1700:1750:1800))
        (INTERCONNECT reset_buffer/CLKO lut_mid/A (0:0:0) (0:0:0))
        (INTERCONNECT lut_mid/F ff_capture/DI (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE ref_clk\$tr_io)
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll_a)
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
    (INSTANCE reset_buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ff_reset)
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
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
)
