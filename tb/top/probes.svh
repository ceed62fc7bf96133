// ============================================================================
// probes.svh : processing-domain signals that the testbench logs
// ============================================================================


`define PROC_CLK      dut.clk_proc
`define SAMPLE_STROBE dut.sample_strobe
`define SAMPLE_INDEX  dut.sample_index
`define SAMPLE_WORD   dut.rx_word
`define IO_INDEX      dut.io_sample_index
`define TX_CLK        dut.clk_tx
`define TX_LOAD       (dut.u_io.tx.phase == 3'd5 && !dut.u_io.tx.rst_tx)
`define TX_INDEX      dut.u_io.tx.index
`define TX_SHIFT      dut.u_io.tx.shift
`define RX_LOCKED     dut.u_io.rx.locked
`define HOST          dut.u_host


    // ---- register updates, one bundle per carrier --------------------------
    for (genvar c = 0; c < 4; c++) begin : g_config_log
        always @(posedge `PROC_CLK)
            if (`HOST.cfg_update[c]) begin
                string words;
                words = "";
                for (int o = 0; o < 11; o++)
                    words = {words, $sformatf(" %08h", `HOST.g_config[c].value[o])};
                $fdisplay(log_file, "cfg %0d %0d%s", c, epoch + longint'(`HOST.cfg_stamp[c * 32 +: 32]), words);
            end
    end

    // REACQ_RATE is stamped where the correlator takes its copy, because only
    // a fault restart reads it and the correlator serves those.
    always @(posedge `PROC_CLK)
        if (dut.g_correlator.u_corr.rate_taken)
            $fdisplay(log_file, "global %0d %08h", epoch + longint'(dut.g_correlator.u_corr.rate_sample),
                      dut.g_correlator.u_corr.rate_value);

    // ---- record stamps as delivered to the carriers -------------------------
    always @(posedge `PROC_CLK)
        if (dut.rec_proc_valid)
            log_record(int'(dut.rec_proc_data[33:32]), longint'(dut.rec_proc_data[31:0]),
                       epoch + longint'(dut.rec_stamp_sample));

    // ---- register writes as each carrier's lead stage takes them ------------
    // With +near_start=C the run checks that an enable of carrier C lands
    // within five samples after a record stamp, where the carrier loads P
    // from that record and not from the one before.
    // The record stamps drift with the clocks, so the enabling write is
    // aimed at a record stamp, from the latency of the CAR_DELAY write
    // before it.
    int     near_start = -1;
    int     near_starts = 0, near_misses = 0;
    bit     enabled_before [4] = '{0, 0, 0, 0};
    longint near_issue = -1, near_latency = -1;
    logic [31:0] near_value;

    for (genvar c = 0; c < 4; c++) begin : g_applied
        always @(posedge `PROC_CLK)
            if (dut.g_carrier[c].u_carrier.cfg_applied) begin
                longint at;
                bit     enable;
                at = epoch + longint'(dut.g_carrier[c].u_carrier.cfg_applied_sample);
                enable = dut.g_carrier[c].u_carrier.applied[10 * 32];
                if (c == near_start && near_issue >= 0
                        && dut.g_carrier[c].u_carrier.applied[9 * 32 +: 32] == near_value) begin
                    near_latency = at - near_issue;
                    near_issue = -1;
                end
                if (c == near_start && enable && !enabled_before[c] && last_stamp[c] >= 0) begin
                    $display("%0t: carrier %0d enabled %0d samples after the stamp of record %0d", $realtime, c,
                             at - last_stamp[c], last_symbol[c] + SYMBOL_BASE);
                    if (at - last_stamp[c] <= 5) near_starts++;
                    else near_misses++;
                end
                enabled_before[c] = enable;
            end
    end

    // A watchdog restart is logged with the stamp of the set that carried
    // it, because the model counts its wait for a boundary from there.
    bit     restart_waiting [4] = '{0, 0, 0, 0};
    longint restart_from [4];

    for (genvar c = 0; c < 4; c++) begin : g_restart_from
        always @(posedge `PROC_CLK)
            if (!dut.g_carrier[c].u_carrier.restart_pending)
                restart_waiting[c] = 1'b0;
            else if (dut.g_carrier[c].u_carrier.write_taken && !restart_waiting[c]) begin
                restart_waiting[c] = 1'b1;
                restart_from[c] = epoch + longint'(dut.g_carrier[c].u_carrier.write_sample);
            end
    end

    for (genvar c = 0; c < 4; c++) begin : g_applied_log
        always @(posedge `PROC_CLK)
            if (dut.g_carrier[c].u_carrier.cfg_applied) begin
                string words;
                words = "";
                for (int o = 0; o < 11; o++)
                    words = {words, $sformatf(" %08h", dut.g_carrier[c].u_carrier.applied[(10 - o) * 32 +: 32])};
                $fdisplay(log_file, "applied %0d %0d%s", c, epoch + longint'(dut.g_carrier[c].u_carrier.cfg_applied_sample),
                           words);
                if (dut.g_carrier[c].u_carrier.watchdog_restart)
                    $fdisplay(log_file, "restart %0d %0d", c, restart_from[c]);
            end
    end

    // ---- replica taps, for a first divergence ahead of the outputs ---------
    always @(posedge `PROC_CLK)
        if (`SAMPLE_STROBE && log_taps)
            $fdisplay(log_file, "tap %0d %0d %0d %0d %0d %0d %0d %0d %0d", epoch + longint'(`SAMPLE_INDEX),
                      $signed(dut.g_carrier[0].u_carrier.tap_replica_re), $signed(dut.g_carrier[0].u_carrier.tap_replica_im),
                      $signed(dut.g_carrier[1].u_carrier.tap_replica_re), $signed(dut.g_carrier[1].u_carrier.tap_replica_im),
                      $signed(dut.g_carrier[2].u_carrier.tap_replica_re), $signed(dut.g_carrier[2].u_carrier.tap_replica_im),
                      $signed(dut.g_carrier[3].u_carrier.tap_replica_re), $signed(dut.g_carrier[3].u_carrier.tap_replica_im));

    // ---- fault levels as the carriers sample them ---------------------------
    // Each level is taken at a strobe and acts LEAD samples later.
    localparam int LEAD = 5;
    logic fault_seen = 1'b0, fe_lost_seen = 1'b0;

    always @(posedge `PROC_CLK)
        if (`SAMPLE_STROBE && !dut.rst_proc) begin
            if (dut.fault_pass != fault_seen)
                log_event(dut.fault_pass ? "index_loss" : "index_return", epoch + longint'(`SAMPLE_INDEX) + longint'(LEAD));
            if (dut.fe_lost_proc != fe_lost_seen)
                log_event(dut.fe_lost_proc ? "frontend_loss" : "frontend_relock",
                          epoch + longint'(`SAMPLE_INDEX) + longint'(LEAD));
            fault_seen   = dut.fault_pass;
            fe_lost_seen = dut.fe_lost_proc;
        end

    // ---- processing reset ----------------------------------------------------
    // The design counts samples from 0 again after the reset, so the run's
    // count carries on from the last sample before it.
    bit proc_held = 1'b0;

    always @(posedge `PROC_CLK)
        if (dut.rst_proc)
            proc_held = 1'b1;
        else if (proc_held) begin
            proc_held = 1'b0;
            if (last_index >= 0) begin
                epoch = last_index + 1;
                log_event("proc_reset", epoch);
            end
        end

    // ---- window descriptors and record takes, per carrier ---------------------
    for (genvar c = 0; c < 4; c++) begin : g_window_log
        always @(posedge `PROC_CLK) begin
            if (dut.g_carrier[c].u_carrier.win_valid)
                $fdisplay(log_file, "win %0d %0d %0d %0d", c, dut.g_carrier[c].u_carrier.win_symbol,
                          dut.g_carrier[c].u_carrier.win_usable, epoch + longint'(`SAMPLE_INDEX));
            if (dut.g_carrier[c].u_carrier.record_taken)
                $fdisplay(log_file, "take %0d %0d", c, epoch + longint'(dut.g_carrier[c].u_carrier.record_sample));
        end
    end

    // ---- frequency word and Doppler rate after each traced boundary ----------
    // The rate reaches f at d1 of the sample after the boundary, where the
    // status copy takes both, so the line waits for that copy.
    for (genvar c = 0; c < 4; c++) begin : g_nco_log
        longint boundary_at = -1;

        always @(posedge `PROC_CLK) begin
            if (dut.g_carrier[c].u_carrier.bnd_valid)
                boundary_at = epoch + longint'(dut.g_carrier[c].u_carrier.bnd_sample);
            if (dut.g_carrier[c].u_carrier.status_late[1] && boundary_at >= 0)
                $fdisplay(log_file, "nco %0d %0d %04h%04h%04h %06h", c, boundary_at,
                          dut.g_carrier[c].u_carrier.replica.position.freq[31:16],
                          dut.g_carrier[c].u_carrier.replica.position.freq[15:0],
                          dut.g_carrier[c].u_carrier.replica.position.freq_frac,
                          dut.g_carrier[c].u_carrier.replica.position.rate);
        end
    end

    // ---- transmit side: holdover and realignment, in time ---------------------
    always @(dut.holdover)
        if (!$isunknown(dut.holdover))
            $fdisplay(log_file, "holdover %0d %0d", dut.holdover, now_ps());

    always @(posedge `TX_CLK)
        if (dut.tx_realigned)
            $fdisplay(log_file, "realign %0d", now_ps());

    // ---- records stored whose stamps a processing reset dropped ---------------
    // The delay buffer keeps them, so the model is given them unstamped at
    // the first slot after the reset.
    int unsigned dropped_carrier [$];
    longint      dropped_symbol [$];

    always @(posedge idx_clk)
        if (dut.rec_stamp && !dut.u_record_stamps.wr_ready) begin
            dropped_carrier.push_back(int'(dut.rec_carrier));
            dropped_symbol.push_back(longint'(dut.rec_symbol));
        end

    always @(posedge `PROC_CLK)
        if (`SAMPLE_STROBE && !dut.rst_proc)
            while (dropped_carrier.size() > 0)
                log_record(int'(dropped_carrier.pop_front()), dropped_symbol.pop_front(),
                           epoch + longint'(`SAMPLE_INDEX), 1'b0);

    // ---- correlator steps -----------------------------------------------------
    // Each result as its carrier takes it, with the capture start and the lead
    // sample from which the carrier holds it, so the replay can compare both
    // with the model's n_c and D. In the step cycle the lead sample is the
    // strobe's index plus four, and the strobe has already counted.
    `define CORR dut.g_correlator.u_corr

    always @(posedge `PROC_CLK)
        if (!dut.rst_proc && `CORR.step) begin
            if (`CORR.capture_start)
                $fdisplay(log_file, "acqstart %0d %0d", `CORR.owner, epoch + longint'(`SAMPLE_INDEX) + 3);
            if (`CORR.take || (`CORR.owner_valid && `CORR.delivered && `CORR.acq_detected && `CORR.due_reached
                               && `CORR.step_mode[`CORR.owner] == 2'd2))
                $fdisplay(log_file, "acq %0d %0d %0d %0d %0d %0d %0d", `CORR.owner, epoch + longint'(`SAMPLE_INDEX) + 3,
                          $signed(`CORR.result_offset), `CORR.result_peak, `CORR.result_magnitude,
                          `CORR.result_total, `CORR.acq_detected);
        end

    for (genvar c = 0; c < 4; c++) begin : g_acq_due
        always @(posedge `PROC_CLK)
            if (!dut.rst_proc && dut.g_carrier[c].u_carrier.replica.position.slot[0]
                && dut.g_carrier[c].u_carrier.replica.position.acq_valid
                && dut.g_carrier[c].u_carrier.replica.position.mode == 2'd1)
                $fdisplay(log_file, "acqdue %0d %0d", c, epoch + longint'(`SAMPLE_INDEX) + 5);
    end

    // ---- correlator results into the host registers ---------------------------
    // Each result is logged as the correlator hands it to its carrier and
    // again as the register file writes its last word, where CAR_ACQ_STEPS
    // counts it.
    always @(posedge `PROC_CLK)
        if (!dut.rst_proc && |`CORR.acq_result_valid)
            $fdisplay(log_file, "acqdeliver %0d %0d %0d %0d %0d %0d %0d", dut.corr_result_carrier,
                      epoch + longint'(`SAMPLE_INDEX), $signed(`CORR.result_offset), `CORR.result_peak,
                      `CORR.result_magnitude, `CORR.result_total, `CORR.acq_detected);

    always @(posedge dut.clk_mem)
        if (`HOST.regs.result_write && `HOST.regs.result_word == 2'd3)
            $fdisplay(log_file, "acqreg %0d %h %h %h %h %0d", `HOST.regs.result_carrier,
                      `HOST.regs.result_words[0], `HOST.regs.result_words[1], `HOST.regs.result_words[2],
                      `HOST.regs.result_words[3], longint'($realtime * 1000.0));
