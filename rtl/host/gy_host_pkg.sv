// ============================================================================
// gy_host_pkg.sv : register map constants of the host port
// ============================================================================

package gy_host_pkg;

    localparam logic [31:0] DESIGN_ID = 32'h4759_4131;

    // The whole map is listed, including registers that no unit refers to.
    /* verilator lint_off UNUSEDPARAM */

    // ---- global registers --------------------------------------------------
    localparam logic [4:0] REG_ID            = 5'h00;
    localparam logic [4:0] REG_VERSION       = 5'h01;
    localparam logic [4:0] REG_CONTROL       = 5'h02;
    localparam logic [4:0] REG_STATUS        = 5'h03;
    localparam logic [4:0] REG_FAULT         = 5'h04;
    localparam logic [4:0] REG_IRQ_MASK      = 5'h05;
    localparam logic [4:0] REG_SCRATCH       = 5'h06;
    localparam logic [4:0] REG_IDX_LATE      = 5'h08;
    localparam logic [4:0] REG_IDX_RECORDS   = 5'h09;
    localparam logic [4:0] REG_IDX_ERRORS    = 5'h0A;
    localparam logic [4:0] REG_PREFETCH_MISS = 5'h0B;
    localparam logic [4:0] REG_REACQ_RATE    = 5'h0C;
    localparam logic [4:0] REG_OUTAGE        = 5'h0D;
    localparam logic [4:0] REG_CORR_OWNER    = 5'h0E;

    // ---- carrier registers -------------------------------------------------
    localparam logic [4:0] CAR_CONTROL    = 5'h00;
    localparam logic [4:0] CAR_DELAY      = 5'h01;
    localparam logic [4:0] CAR_DELAY_FRAC = 5'h02;
    localparam logic [4:0] CAR_RHO_INIT   = 5'h03;
    localparam logic [4:0] CAR_FREQ_INIT  = 5'h04;
    localparam logic [4:0] CAR_GAIN_INIT  = 5'h05;
    localparam logic [4:0] CAR_LOOP       = 5'h06;
    localparam logic [4:0] CAR_SEQUENCE   = 5'h07;
    localparam logic [4:0] CAR_THRESH     = 5'h08;
    localparam logic [4:0] CAR_STATUS     = 5'h09;
    localparam logic [4:0] CAR_SUPP_B     = 5'h0A;
    localparam logic [4:0] CAR_SUPP_A     = 5'h0B;
    localparam logic [4:0] CAR_POSITION   = 5'h0C;
    localparam logic [4:0] CAR_FREQ       = 5'h0D;
    localparam logic [4:0] CAR_RHO        = 5'h0E;
    localparam logic [4:0] CAR_PIN        = 5'h0F;
    localparam logic [4:0] CAR_PRES       = 5'h10;
    localparam logic [4:0] CAR_ACQ_PEAK   = 5'h11;
    localparam logic [4:0] CAR_ACQ_TOTAL  = 5'h12;
    localparam logic [4:0] CAR_ACQ_LAG    = 5'h13;
    localparam logic [4:0] CAR_ACQ_OFFSET = 5'h14;
    localparam logic [4:0] CAR_ACQ_STEPS  = 5'h15;
    localparam logic [4:0] CAR_RESTARTS   = 5'h16;
    localparam logic [4:0] CAR_DELAY_AGE  = 5'h17;
    localparam logic [4:0] CAR_RATE       = 5'h18;
    localparam logic [4:0] CAR_RATE_EST   = 5'h19;

    // Nine control words, the age of CAR_DELAY, then CAR_RATE
    localparam int CONFIG_WORDS = 11;
    localparam int CONFIG_AGE   = 9;
    localparam int CONFIG_RATE  = 10;
    localparam int STATUS_WORDS = 9;

    // ---- fault bits --------------------------------------------------------
    localparam int FAULT_IDX_LOSS    = 0;
    localparam int FAULT_FE_LOSS     = 1;
    localparam int FAULT_INVALID     = 2;
    localparam int FAULT_PREFETCH    = 3;
    localparam int FAULT_SAMPLE_FIFO = 4;
    localparam int FAULT_WATCHDOG    = 5;
    localparam int FAULT_BITS        = 6;

    // ---- event counters ----------------------------------------------------
    // IDX_RECORDS, IDX_ERRORS and PREFETCH_MISS, then CAR_ACQ_STEPS and
    // CAR_RESTARTS of carriers 0 to 3
    localparam int COUNTERS        = 11;
    localparam int COUNTER_STEPS   = 3;
    localparam int COUNTER_RESTART = 7;

    // ---- age of CAR_DELAY --------------------------------------------------
    // One unit is 2^16 nominal sample periods, 5 x 2^16 mem cycles.
    localparam int AGE_PRESCALE = 327680;

    /* verilator lint_on UNUSEDPARAM */

    // Region 0 is the global block, regions 1 to 4 are carriers 0 to 3.
    function automatic logic [31:0] config_mask(input logic [4:0] offset);
        case (offset)
            CAR_CONTROL:    return 32'h0000_FF03;
            CAR_DELAY:      return 32'h00FF_FFFF;
            CAR_DELAY_FRAC: return 32'h0000_FFFF;
            CAR_SEQUENCE:   return 32'h0FFF_0FFF;
            CAR_THRESH:     return 32'hFFFF_3F3F;
            CAR_RATE:       return 32'hFFFF_00F3;
            default:        return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] config_reset(input logic [4:0] offset);
        case (offset)
            CAR_CONTROL:   return 32'h0000_4000;
            CAR_GAIN_INIT: return 32'h0000_2000;
            CAR_LOOP:      return 32'hA942_F873;
            CAR_SEQUENCE:  return 32'h0200_0040;
            CAR_THRESH:    return 32'h2000_080A;
            CAR_RATE:      return 32'h0000_00C1;
            default:       return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic global_writable(input logic [4:0] offset);
        case (offset)
            REG_CONTROL, REG_IRQ_MASK, REG_SCRATCH, REG_IDX_LATE, REG_REACQ_RATE: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [31:0] global_mask(input logic [4:0] offset);
        case (offset)
            REG_CONTROL:  return 32'h0000_0003;
            REG_IRQ_MASK: return 32'(1 << FAULT_BITS) - 32'd1;
            REG_IDX_LATE: return 32'h0000_FFFF;
            default:      return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] global_reset(input logic [4:0] offset);
        case (offset)
            REG_IDX_LATE:   return 32'h0000_0040;
            REG_REACQ_RATE: return 32'h0004_87A4;
            default:        return 32'h0000_0000;
        endcase
    endfunction

    // Every writable register is also kept in the readback memory.
    function automatic logic mirrored(input logic [2:0] region, input logic [4:0] offset);
        if (region == 3'd0)
            return global_writable(offset);
        return region <= 3'd4 && (offset <= CAR_THRESH || offset == CAR_RATE);
    endfunction

    // Register offset of each word of a configuration set
    function automatic logic [4:0] config_offset_of(input int word);
        if (word == CONFIG_AGE)
            return CAR_DELAY_AGE;
        if (word == CONFIG_RATE)
            return CAR_RATE;
        return 5'(word);
    endfunction

    // Acquisition results and the two carrier counters live in the readback
    // memory beside the configuration words.
    function automatic logic acquisition_word(input logic [4:0] offset);
        return offset >= CAR_ACQ_PEAK && offset <= CAR_RESTARTS;
    endfunction

    function automatic logic [7:0] counter_address(input logic [3:0] counter);
        if (counter < 4'(COUNTER_STEPS))
            return {3'd0, REG_IDX_RECORDS + 5'(counter)};
        if (counter < 4'(COUNTER_RESTART))
            return {3'(counter - 4'(COUNTER_STEPS)) + 3'd1, CAR_ACQ_STEPS};
        return {3'(counter - 4'(COUNTER_RESTART)) + 3'd1, CAR_RESTARTS};
    endfunction

    function automatic logic [31:0] mirror_mask(input logic [2:0] region, input logic [4:0] offset);
        return (region == 3'd0) ? global_mask(offset) : config_mask(offset);
    endfunction

    function automatic logic [31:0] mirror_reset(input logic [2:0] region, input logic [4:0] offset);
        if (!mirrored(region, offset))
            return 32'h0;
        return (region == 3'd0) ? global_reset(offset) : config_reset(offset);
    endfunction

endpackage
