// ============================================================================
// clock_gen.sv  Core and transmit PLLs
// ============================================================================

module clock_gen #(
    parameter int FORWARD_LEAD_PS = 625
) (
    input  logic        ref_clk,
    input  logic        reset_n,

    output logic        core_clk,
    output logic        bus_clk,
    output logic        ctrl_clk,
    output logic        bus_forward_clk,
    output logic        core_lock,

    output logic        tx_eclk_r,
    output logic        tx_clk_r,
    output logic        tx_lock_r,
    output logic        tx_eclk_l,
    output logic        tx_clk_l,
    output logic        tx_lock_l,

    // Transmit phase registers, ctrl_clk, right side in bit 0
    input  logic [1:0]  tx_phase_write,
    input  logic [4:0]  tx_phase_value,
    output logic [15:0] tx_phase_status_r,
    output logic [15:0] tx_phase_status_l
);

    // ========================================================================
    // Core PLL
    // ========================================================================

    // 100 MHz / 5 x 6 gives CLKOP at 120 MHz with the VCO at 600 MHz, and the
    // other outputs divide the same VCO. Phase is set in eighths of a VCO
    // cycle (208.3 ps) on top of the CLKOP phase, and only a delay can be set,
    // so the lead of bus_forward_clk is made as a delay of one 10 ns cycle
    // less the lead, rounded to the nearest step.
    localparam int FORWARD_STEPS  = 48 - (FORWARD_LEAD_PS * 48 + 5000) / 10000;
    localparam int FORWARD_CPHASE = 2 + FORWARD_STEPS / 8;
    localparam int FORWARD_FPHASE = FORWARD_STEPS % 8;

    logic core_feedback;

    /* verilator lint_off PINCONNECTEMPTY */
    // Placed at the upper-left corner, which ref_clk reaches from its
    // dedicated input pin without the primary clock network.
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI  = "100" *)
    (* FREQUENCY_PIN_CLKOP = "120" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "50" *)
    (* FREQUENCY_PIN_CLKOS3 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (5),
        .CLKFB_DIV        (6),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (2),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (12),
        .CLKOS2_CPHASE    (2),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (6),
        .CLKOS3_CPHASE    (FORWARD_CPHASE),
        .CLKOS3_FPHASE    (FORWARD_FPHASE)
    ) core_pll (
        .CLKI         (ref_clk),
        .CLKFB        (core_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (core_clk),
        .CLKOS        (bus_clk),
        .CLKOS2       (ctrl_clk),
        .CLKOS3       (bus_forward_clk),
        .LOCK         (core_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    assign core_feedback = core_clk;

    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Transmit PLLs, one per side
    // ========================================================================

    // Each transmit PLL is placed at the lower corner of its side, beside
    // the bank that holds the side's transmit pairs. Its lock rises only
    // once the registered phase steps are in place.
    tx_pll #(
        .LOCATION ("X124/Y94/EHXPLL_LR")
    ) right_pll (
        .ref_clk      (ref_clk),
        .reset_n      (reset_n),
        .tx_eclk      (tx_eclk_r),
        .tx_clk       (tx_clk_r),
        .lock         (tx_lock_r),
        .ctrl_clk     (ctrl_clk),
        .phase_write  (tx_phase_write[0]),
        .phase_value  (tx_phase_value),
        .phase_status (tx_phase_status_r)
    );

    tx_pll #(
        .LOCATION ("X2/Y94/EHXPLL_LL")
    ) left_pll (
        .ref_clk      (ref_clk),
        .reset_n      (reset_n),
        .tx_eclk      (tx_eclk_l),
        .tx_clk       (tx_clk_l),
        .lock         (tx_lock_l),
        .ctrl_clk     (ctrl_clk),
        .phase_write  (tx_phase_write[1]),
        .phase_value  (tx_phase_value),
        .phase_status (tx_phase_status_l)
    );

endmodule
