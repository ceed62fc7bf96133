// ============================================================================
// gy_clocks.sv : PLLs, clock selects and domain resets
// ============================================================================

// Power-up values on the control flops come from the configuration
/* verilator lint_off PROCASSINIT */

module gy_clocks (
    input  logic fe_clk,
    input  logic osc_25m,
    input  logic clk_idx,
    input  logic rst_n,

    input  logic fe_clock_good,
    input  logic hold_rx,
    input  logic hold_proc,
    input  logic hold_tx,
    input  logic hold_idx,

    output logic clk_rx_edge,
    output logic clk_rx,
    output logic clk_proc,
    output logic clk_tx_edge,
    output logic clk_tx,
    output logic clk_mem,

    output logic rst_rx,
    output logic rst_proc,
    output logic rst_tx,
    output logic rst_mem,
    output logic [3:0] rst_mem_rows,
    output logic rst_idx,

    output logic tx_on_f,
    output logic tx_gear_reset,
    output logic pll_f_lock,
    output logic pll_h_lock,
    output logic pll_l_lock,
    output logic fe_present,
    output logic holdover
);

    // ------------------------------------------------------------------------
    // PLL placement and settings
    // ------------------------------------------------------------------------

    // PLL_F and PLL_H sit on the right so that both reach the right-side
    // edge clock bridge on dedicated routing. PLL_L takes osc_25m on its
    // own input pin.
    /* verilator lint_off UNUSEDPARAM */
    localparam string PLL_F_BEL = "X125/Y4/EHXPLL_UR";
    localparam string PLL_H_BEL = "X124/Y94/EHXPLL_LR";
    localparam string PLL_L_BEL = "X1/Y4/EHXPLL_UL";
    /* verilator lint_on UNUSEDPARAM */

    logic pll_f_edge, pll_f_proc;
    logic pll_h_edge, pll_h_proc;
    logic pll_f_lock_raw, pll_h_lock_raw, pll_l_lock_raw;

    // ------------------------------------------------------------------------
    // Receive edge and word clocks
    // ------------------------------------------------------------------------

    logic rx_stop, rx_divider_reset;

    ECLKSYNCB rx_sync (.ECLKI(fe_clk), .STOP(rx_stop), .ECLKO(clk_rx_edge));

    CLKDIVF #(.DIV("2.0")) rx_divider (
        .CLKI(clk_rx_edge), .RST(rx_divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_rx));

    // ------------------------------------------------------------------------
    // PLL_F: 120 MHz word clock to 240 and 80 MHz
    // ------------------------------------------------------------------------

    // Feedback from the 80 MHz output puts the 40 MHz phase detector on an
    // edge common to clk_rx and clk_proc, so every lock lands on the same
    // phase between them.
    // Unused PLL outputs stay open
    /* verilator lint_off PINCONNECTEMPTY */
    (* BEL = PLL_F_BEL, FREQUENCY_PIN_CLKI = "120", FREQUENCY_PIN_CLKOP = "240", FREQUENCY_PIN_CLKOS = "80" *)
    EHXPLLL #(
        .CLKI_DIV     (3),
        .CLKFB_DIV    (2),
        .CLKOP_DIV    (2),
        .CLKOS_DIV    (6),
        .CLKOP_CPHASE (1),
        .CLKOS_CPHASE (5),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOS")
    ) pll_f (
        .CLKI(clk_rx), .CLKFB(pll_f_proc), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_f_edge), .CLKOS(pll_f_proc), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_f_lock_raw), .INTLOCK(), .REFCLK(), .CLKINTFB());

    // ------------------------------------------------------------------------
    // PLL_H: 25 MHz oscillator to 240 and 80 MHz
    // ------------------------------------------------------------------------

    (* BEL = PLL_H_BEL, FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "240", FREQUENCY_PIN_CLKOS = "80" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (16),
        .CLKOP_DIV    (2),
        .CLKOS_DIV    (6),
        .CLKOP_CPHASE (1),
        .CLKOS_CPHASE (5),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOS")
    ) pll_h (
        .CLKI(osc_25m), .CLKFB(pll_h_proc), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_h_edge), .CLKOS(pll_h_proc), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_h_lock_raw), .INTLOCK(), .REFCLK(), .CLKINTFB());

    // ------------------------------------------------------------------------
    // PLL_L: 25 MHz oscillator to 100 MHz
    // ------------------------------------------------------------------------

    (* BEL = PLL_L_BEL, FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (4),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_l (
        .CLKI(osc_25m), .CLKFB(clk_mem), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_mem), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_l_lock_raw), .INTLOCK(), .REFCLK(), .CLKINTFB());
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Holdover control, clocked from PLL_H
    // ------------------------------------------------------------------------

    logic clk_hold;
    logic rst_hold;
    logic lost_pulse;
    logic pll_f_lock_hold, fe_good_hold;
    logic use_holdover = 1'b1;
    logic switched = 1'b0;
    logic [5:0] settle = '0;
    logic force_mux = 1'b1;
    logic modesel_q = 1'b1;
    logic release_seen;
    logic bridge_idle;

    assign clk_hold = pll_h_proc;

    /* verilator lint_off PINCONNECTEMPTY */
    gy_reset_sync #(.HOLD_CYCLES(16)) reset_hold (
        .clk(clk_hold), .request(!rst_n || !pll_h_lock_raw), .rst(rst_hold), .rst_copy());
    /* verilator lint_on PINCONNECTEMPTY */

    gy_edge_monitor edge_monitor (
        .clk_rx(clk_rx), .clk_hold(clk_hold), .rst_hold(rst_hold),
        .present(fe_present), .lost_pulse(lost_pulse));

    gy_io_sync #(.WIDTH(2)) sync_hold (
        .clk(clk_hold), .level_in({pll_f_lock_raw, fe_clock_good}),
        .level_out({pll_f_lock_hold, fe_good_hold}));

    typedef enum logic [1:0] {HOLD, SWITCH, RUN} hold_state_t;
    hold_state_t hold_state = HOLD;

    // The return waits until the select runs glitch-free again on PLL_H and
    // the bridge has finished its last move.
    always_ff @(posedge clk_hold) begin
        if (rst_hold) begin
            hold_state   <= HOLD;
            use_holdover <= 1'b1;
            switched     <= 1'b0;
            settle       <= '0;
        end else begin
            case (hold_state)
                HOLD: begin
                    settle <= (fe_present && pll_f_lock_hold && fe_good_hold && !force_mux && !modesel_q
                               && bridge_idle) ? settle + 1'b1 : '0;
                    if (&settle) begin
                        use_holdover <= 1'b0;
                        hold_state   <= SWITCH;
                    end
                end
                SWITCH: begin
                    settle <= settle + 1'b1;
                    if (lost_pulse || !pll_f_lock_hold) begin
                        use_holdover <= 1'b1;
                        settle       <= '0;
                        hold_state   <= HOLD;
                    end else if (settle[4] && bridge_idle) begin
                        switched   <= 1'b1;
                        hold_state <= RUN;
                    end
                end
                RUN: begin
                    settle <= '0;
                    if (lost_pulse || !fe_present || !pll_f_lock_hold) begin
                        use_holdover <= 1'b1;
                        switched     <= 1'b0;
                        hold_state   <= HOLD;
                    end
                end
                default: hold_state <= HOLD;
            endcase
        end
    end

    assign holdover = use_holdover;

    // ------------------------------------------------------------------------
    // PLL_F output seen from the holdover clock
    // ------------------------------------------------------------------------

    // release_copy takes the select on PLL_F's falling edges, one clk_hold
    // cycle after the DCSC has it, so the DCSC has let go of PLL_F on an
    // earlier or the same edge. beat toggles on every rising edge.
    logic request_late = 1'b1;
    logic release_copy = 1'b0;
    logic beat = 1'b0;
    logic beat_seen, beat_last = 1'b0;
    logic [4:0] quiet = '0;

    always_ff @(posedge clk_hold)
        request_late <= use_holdover;

    always_ff @(negedge pll_f_proc)
        release_copy <= request_late;

    always_ff @(posedge pll_f_proc)
        beat <= ~beat;

    gy_io_sync #(.WIDTH(2)) sync_pll_f (
        .clk(clk_hold), .level_in({release_copy, beat}), .level_out({release_seen, beat_seen}));

    // Forced select: after FORCE_CYCLES clk_hold cycles in holdover without
    // an edge of PLL_F, the DCSC is put in mux mode on PLL_H. The force does
    // not wait for the release, because a DCSC that has already let go of
    // PLL_F gives the same output in both modes. Mux mode ends once PLL_F has
    // run locked with its release seen for FORCE_CYCLES cycles.
    localparam int FORCE_CYCLES = 12;

    always_ff @(posedge clk_hold) begin
        beat_last <= beat_seen;
        if (rst_hold) begin
            quiet     <= '0;
            force_mux <= 1'b1;
        end else if (!force_mux) begin
            if (!use_holdover || beat_seen != beat_last)
                quiet <= '0;
            else if (quiet != 5'(FORCE_CYCLES))
                quiet <= quiet + 1'b1;
            else
                force_mux <= 1'b1;
        end else begin
            if (!(use_holdover && release_seen && pll_f_lock_hold))
                quiet <= '0;
            else if (quiet != 5'(FORCE_CYCLES))
                quiet <= quiet + 1'b1;
            else begin
                quiet     <= '0;
                force_mux <= 1'b0;
            end
        end
    end

    // MODESEL moves on the falling edge of clk_hold, so it reaches the DCSC
    // while CLK1 is low and neither mode change can leave a short pulse.
    always_ff @(negedge clk_hold)
        modesel_q <= force_mux;

    // ------------------------------------------------------------------------
    // Transmit bridge moves, clocked from PLL_H
    // ------------------------------------------------------------------------

    // The edge clock is stopped in ECLKSYNCB and the output gears held in
    // reset around every move of ECLKBRIDGECS. With PLL_F stopped low the
    // stop cannot take effect before the move, so a short pulse may reach
    // the edge clock, and the gears keep it off the pins.
    logic bridge_select = 1'b1;
    logic bridge_stop = 1'b0;
    logic gear_reset_q = 1'b0;
    logic [2:0] bridge_step = '0;

    always_ff @(posedge clk_hold) begin
        if (rst_hold) begin
            bridge_select <= 1'b1;
            bridge_stop   <= 1'b0;
            gear_reset_q  <= 1'b0;
            bridge_step   <= '0;
        end else begin
            case (bridge_step)
                3'd0: begin
                    if (bridge_select != use_holdover) begin
                        bridge_stop  <= 1'b1;
                        gear_reset_q <= 1'b1;
                        bridge_step  <= 3'd1;
                    end
                end
                3'd2: begin
                    bridge_select <= use_holdover;
                    bridge_step   <= 3'd3;
                end
                3'd4: begin
                    gear_reset_q <= 1'b0;
                    bridge_step  <= 3'd5;
                end
                3'd5: begin
                    bridge_stop <= 1'b0;
                    bridge_step <= 3'd0;
                end
                default: bridge_step <= bridge_step + 3'd1;
            endcase
        end
    end

    assign bridge_idle   = bridge_step == 3'd0 && bridge_select == use_holdover;
    assign tx_gear_reset = gear_reset_q;

    // Receive divider: reset released while its edge clock is stopped
    logic [4:0] rx_start = '0;

    always_ff @(posedge clk_hold)
        if (rst_hold)
            rx_start <= '0;
        else if (!(&rx_start))
            rx_start <= rx_start + 1'b1;

    assign rx_divider_reset = rx_start < 5'd8;
    assign rx_stop          = rx_start < 5'd16;

    // ------------------------------------------------------------------------
    // Glitch-free selects
    // ------------------------------------------------------------------------

    DCSC #(.DCSMODE("POS")) proc_select (
        .CLK0(pll_f_proc), .CLK1(pll_h_proc), .SEL0(!use_holdover), .SEL1(use_holdover),
        .MODESEL(modesel_q), .DCSOUT(clk_proc));

    logic tx_bridge_out;
    logic tx_stop, tx_divider_reset, tx_align;

    ECLKBRIDGECS tx_select (
        .CLK0(pll_f_edge), .CLK1(pll_h_edge), .SEL(bridge_select), .ECSOUT(tx_bridge_out));

    ECLKSYNCB tx_sync (.ECLKI(tx_bridge_out), .STOP(tx_stop || bridge_stop), .ECLKO(clk_tx_edge));

    CLKDIVF #(.DIV("2.0")) tx_divider (
        .CLKI(clk_tx_edge), .RST(tx_divider_reset), .ALIGNWD(tx_align), .CDIVX(clk_tx));

    // ------------------------------------------------------------------------
    // Word clock phases seen from clk_proc
    // ------------------------------------------------------------------------

    // On PLL_F every second clk_proc edge meets a clk_rx edge, and clk_tx must
    // sit half a word clock off clk_rx for the handoff. A toggle of each
    // clock is taken on clk_proc flops, a timed path bounded in the routed
    // report: a sample repeats on the edge after one that meets the toggling
    // clock. clk_tx is right when its samples repeat where clk_rx's do not.
    logic rx_toggle = 1'b0, tx_toggle = 1'b0;
    logic rx_toggle_proc = 1'b0, rx_toggle_last = 1'b0;
    logic tx_toggle_proc = 1'b0, tx_toggle_last = 1'b0;
    logic tx_phase_right;

    always_ff @(posedge clk_rx)
        rx_toggle <= ~rx_toggle;

    always_ff @(posedge clk_tx)
        tx_toggle <= ~tx_toggle;

    always_ff @(posedge clk_proc) begin
        rx_toggle_proc <= rx_toggle;
        rx_toggle_last <= rx_toggle_proc;
        tx_toggle_proc <= tx_toggle;
        tx_toggle_last <= tx_toggle_proc;
    end

    assign tx_phase_right = (rx_toggle_proc == rx_toggle_last) != (tx_toggle_proc == tx_toggle_last);

    // ------------------------------------------------------------------------
    // Transmit divider sequence, clocked by clk_proc
    // ------------------------------------------------------------------------

    // The divider is reset with its edge clock stopped only at start-up. At
    // every return to PLL_F the bridge moves under a running clock and a
    // wrong clk_tx phase is corrected by ALIGNWD, which swallows one edge
    // clock cycle in the divider, so the output clock never stops. The slip
    // is checked and repeated until the phase is right.
    logic rst_sequence;
    logic switched_proc;
    logic stop_q = 1'b1, divider_reset_q = 1'b1, align_q = 1'b0;
    logic tx_hold_q = 1'b1, on_f_q = 1'b0;
    logic [4:0] wait_count = '0;

    /* verilator lint_off PINCONNECTEMPTY */
    gy_reset_sync #(.HOLD_CYCLES(16)) reset_sequence (
        .clk(clk_proc), .request(!rst_n || !pll_h_lock_raw), .rst(rst_sequence), .rst_copy());
    /* verilator lint_on PINCONNECTEMPTY */

    gy_io_sync sync_sequence (.clk(clk_proc), .level_in(switched), .level_out(switched_proc));

    typedef enum logic [2:0] {PARKED, START, RUN_H, ALIGN, RUN_F} tx_state_t;
    tx_state_t tx_state = PARKED;

    always_ff @(posedge clk_proc) begin
        if (rst_sequence) begin
            tx_state        <= PARKED;
            stop_q          <= 1'b1;
            divider_reset_q <= 1'b1;
            align_q         <= 1'b0;
            tx_hold_q       <= 1'b1;
            on_f_q          <= 1'b0;
            wait_count      <= '0;
        end else begin
            wait_count <= wait_count + 1'b1;
            case (tx_state)
                PARKED: begin
                    if (wait_count == 5'd15) begin
                        divider_reset_q <= 1'b0;
                        wait_count      <= '0;
                        tx_state        <= START;
                    end
                end
                START: begin
                    if (wait_count == 5'd7) begin
                        stop_q     <= 1'b0;
                        wait_count <= '0;
                        tx_state   <= RUN_H;
                    end
                end
                RUN_H: begin
                    if (wait_count == 5'd15)
                        tx_hold_q <= 1'b0;
                    if (switched_proc && !tx_hold_q) begin
                        wait_count <= '0;
                        tx_state   <= ALIGN;
                    end
                end
                ALIGN: begin
                    // Four consecutive right samples after the toggles settle
                    if (wait_count == 5'd3)
                        align_q <= 1'b0;
                    if (!switched_proc) begin
                        align_q    <= 1'b0;
                        wait_count <= '0;
                        tx_state   <= RUN_H;
                    end else if (wait_count >= 5'd12) begin
                        if (!tx_phase_right) begin
                            align_q    <= 1'b1;
                            wait_count <= '0;
                        end else if (wait_count == 5'd15) begin
                            on_f_q     <= 1'b1;
                            wait_count <= '0;
                            tx_state   <= RUN_F;
                        end
                    end
                end
                RUN_F: begin
                    if (!switched_proc) begin
                        on_f_q     <= 1'b0;
                        wait_count <= '0;
                        tx_state   <= RUN_H;
                    end
                end
                default: tx_state <= PARKED;
            endcase
        end
    end

    assign tx_stop          = stop_q;
    assign tx_divider_reset = divider_reset_q;
    assign tx_align         = align_q;
    assign tx_on_f          = on_f_q;

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    gy_reset_sync #(.HOLD_CYCLES(16), .COPIES(4)) reset_mem (
        .clk(clk_mem), .request(!rst_n || !pll_l_lock_raw), .rst(rst_mem), .rst_copy(rst_mem_rows));

    /* verilator lint_off PINCONNECTEMPTY */
    gy_reset_sync #(.HOLD_CYCLES(16)) reset_rx (
        .clk(clk_rx), .request(!rst_n || !fe_present || hold_rx), .rst(rst_rx), .rst_copy());
    /* verilator lint_on PINCONNECTEMPTY */

    /* verilator lint_off PINCONNECTEMPTY */
    gy_reset_sync #(.HOLD_CYCLES(16)) reset_proc (
        .clk(clk_proc), .request(rst_sequence || hold_proc), .rst(rst_proc), .rst_copy());
    /* verilator lint_on PINCONNECTEMPTY */

    /* verilator lint_off PINCONNECTEMPTY */
    gy_reset_sync #(.HOLD_CYCLES(16)) reset_tx (
        .clk(clk_tx), .request(!rst_n || tx_hold_q || hold_tx), .rst(rst_tx), .rst_copy());
    /* verilator lint_on PINCONNECTEMPTY */

    /* verilator lint_off PINCONNECTEMPTY */
    gy_reset_sync #(.HOLD_CYCLES(16)) reset_idx (
        .clk(clk_idx), .request(!rst_n || hold_idx), .rst(rst_idx), .rst_copy());
    /* verilator lint_on PINCONNECTEMPTY */

    assign pll_f_lock = pll_f_lock_raw;
    assign pll_h_lock = pll_h_lock_raw;
    assign pll_l_lock = pll_l_lock_raw;

endmodule

/* verilator lint_on PROCASSINIT */
