// ============================================================================
// gy_track_alu.sv : serial angle, loop gain and estimate unit
// ============================================================================
module gy_track_alu #(
    parameter TABLE_DIR = "rtl/tables"
) (
    input  logic               clk_proc,
    input  logic               rst,
    input  logic               start,
    input  logic               fll,
    input  logic               cancel,
    input  logic               last_valid,
    input  logic               avg_clear,

    // pilot sums, read from the pass memory, whose address is registered
    // here for the pass as well
    input  logic               pass_next,
    input  logic [2:0]         pass_addr,
    output logic [2:0]         sum_addr,
    input  logic signed [47:0] sum_word,

    input  logic [3:0]         kp_phi,
    input  logic [3:0]         ki_phi,
    input  logic [3:0]         kp_tau,
    input  logic [3:0]         ki_tau,
    input  logic [3:0]         k_fll,
    input  logic [3:0]         k_est,
    input  logic [3:0]         k_rate,
    input  logic               rate_step,
    input  logic [5:0]         t_enter,
    input  logic [5:0]         t_exit,

    output logic               done,
    output logic signed [51:0] result,
    output logic               wr_dtheta,
    output logic               wr_df,
    output logic               wr_dpos,
    output logic               wr_drho,
    output logic               wr_dnu,
    output logic               thr_pass,
    output logic signed [47:0] a_avg,
    output logic signed [47:0] b_avg
);

    logic [23:0] atan_table [0:15];
    initial $readmemh({TABLE_DIR, "/cordic_atan16.mem"}, atan_table);

    // ------------------------------------------------------------------------
    // Jobs and micro-steps
    // ------------------------------------------------------------------------
    localparam logic [3:0] JOB_TAU    = 4'd0;
    localparam logic [3:0] JOB_DPOS   = 4'd1;
    localparam logic [3:0] JOB_DRHO   = 4'd2;
    localparam logic [3:0] JOB_PHI    = 4'd3;
    localparam logic [3:0] JOB_DTHETA = 4'd4;
    localparam logic [3:0] JOB_EPS_F  = 4'd5;
    localparam logic [3:0] JOB_DF     = 4'd6;
    localparam logic [3:0] JOB_DNU    = 4'd7;
    localparam logic [3:0] JOB_EST_A  = 4'd8;
    localparam logic [3:0] JOB_EST_B  = 4'd9;
    localparam logic [3:0] JOB_THR    = 4'd10;
    localparam logic [3:0] JOB_END    = 4'd11;

    typedef enum logic [4:0] {
        ST_IDLE, ST_NEXT,
        ST_A_CLEAR, ST_A_LOAD, ST_A_TEST, ST_A_NORM, ST_A_NEG0, ST_A_NEG1, ST_A_NEG2,
        ST_A_ITER0, ST_A_ITER1, ST_A_ITER2,
        ST_M_CLEAR, ST_M_STEP, ST_SHIFT,
        ST_E_CLEAR, ST_E_LOAD, ST_E_SUB, ST_E_ADD,
        ST_T_LOAD, ST_T_DEC, ST_T_CMP
    } state_t;
    state_t state, state_next;

    typedef enum logic [2:0] {B_ZERO, B_SUM, B_S, B_Z, B_AVG_A, B_AVG_B} bsel_t;

    // word order of the pass memory
    localparam logic [2:0] SUM_TAU_RE = 3'd0;
    localparam logic [2:0] SUM_TAU_IM = 3'd1;
    localparam logic [2:0] SUM_PHI_RE = 3'd2;
    localparam logic [2:0] SUM_PHI_IM = 3'd3;
    localparam logic [2:0] SUM_A      = 3'd4;
    localparam logic [2:0] SUM_B      = 3'd5;

    logic [3:0] job;
    logic [3:0] step;
    logic [4:0] bit_index;
    logic [5:0] count;
    logic       rounding;
    logic       direction;   // y >= 0 at the start of the iteration

    // Operand selects that depend on the job are registered a cycle ahead
    // to keep the job decode off the adder.
    logic       job_phi, job_est_b, constant_bit;

    // normalization test, registered ahead of the shift
    logic       need_shift, zero_vector;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    logic signed [51:0] acc;
    logic signed [43:0] ys;
    logic signed [23:0] shifted;
    logic        [23:0] z;
    logic        [23:0] last_angle;
    logic               sticky_x, sticky_y;

    assign result = acc;

    // ---- shifter ----
    logic signed [23:0] shift_in;
    assign shift_in = (state == ST_A_ITER1) ? ys[23:0] : acc[23:0];

    // ---- constant multiplier bits, least significant first ----
    logic [23:0] constant;
    always_comb begin
        case (job)
            JOB_DPOS:   constant = 24'd5592405;
            JOB_DRHO:   constant = 24'd4855;
            JOB_DTHETA: constant = 24'd256;
            default:    constant = 24'd14564;
        endcase
    end

    // ---- main adder ----
    logic               b_invert, b_carry;
    bsel_t              b_sel;
    logic signed [51:0] b_operand;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [52:0] sum_guard;   // bit 0 is the guard
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [51:0] sum;

    always_comb begin
        case (b_sel)
            B_SUM:   b_operand = 52'(sum_word);
            B_S:     b_operand = 52'(shifted);
            B_Z:     b_operand = constant_bit ? {{5{z[23]}}, z, 23'd0} : 52'sd0;
            B_AVG_A: b_operand = 52'(a_avg);
            B_AVG_B: b_operand = 52'(b_avg);
            default: b_operand = '0;
        endcase
    end

    // The carry enters through a guard bit below bit 0.
    assign sum_guard = {acc, 1'b1} + {b_operand ^ {52{b_invert}}, b_carry};
    assign sum       = sum_guard[52:1];

    // ---- normalization test ----
    // The bit length is taken on the unshifted magnitudes, so a value that
    // has reached -2^20 still needs a shift when only zeros were shifted out.
    // The test of the next shift is made at bit 21 on the value before it,
    // which lets the loop shift every cycle with the test still registered.
    logic need_x, need_y, next_x, next_y, is_zero;
    assign need_x  = !(&acc[51:20] || !(|acc[51:20])) || (&acc[51:20] && acc[19:0] == '0 && !sticky_x);
    assign need_y  = !(&ys[43:20]  || !(|ys[43:20]))  || (&ys[43:20]  && ys[19:0] == '0  && !sticky_y);
    assign next_x  = !(&acc[51:21] || !(|acc[51:21])) || (&acc[51:21] && acc[20:0] == '0 && !sticky_x);
    assign next_y  = !(&ys[43:21]  || !(|ys[43:21]))  || (&ys[43:21]  && ys[20:0] == '0  && !sticky_y);
    assign is_zero = acc[20:0] == '0 && ys[20:0] == '0;

    // ---- shift by four ----
    // Taken while four or more shifts remain ahead of the last one, so the
    // rounding carry still enters a single-bit step. No carry enters a wide
    // step, and the sum then equals the accumulator.
    logic shift_wide;
    assign shift_wide = count[5:2] != '0;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    // Registered, because it is first read two cycles after the job changes.
    logic [5:0] shift_amount;
    always_ff @(posedge clk_proc) begin
        case (job)
            JOB_DPOS:   shift_amount <= {2'b0, kp_tau} + 6'd2;
            JOB_DRHO:   shift_amount <= {2'b0, ki_tau} + 6'd2;
            JOB_DTHETA: shift_amount <= {2'b0, kp_phi};
            JOB_DF:     shift_amount <= 6'd16 + {2'b0, fll ? k_fll : ki_phi};
            JOB_DNU:    shift_amount <= {2'b0, ki_phi} + {2'b0, k_rate};
            JOB_THR:    shift_amount <= cancel ? t_exit : t_enter;
            default:    shift_amount <= {2'b0, k_est};
        endcase
    end

    // The select, inversion and carry of the adder are registered from the
    // next state, so the state decode stays off the carry chain. The carry
    // of the last rounding shift is found one step early, at a count of one
    // or four.
    logic shift_carry_next;
    always_comb begin
        case (state)
            ST_SHIFT:  shift_carry_next = (count == 6'd1 || count == 6'd4) && rounding;
            ST_M_STEP: shift_carry_next = shift_amount == 6'd1;
            ST_E_SUB:  shift_carry_next = k_est == 4'd1;
            default:   shift_carry_next = 1'b0;
        endcase
    end

    // The sum address is registered from the next state as well. The angle
    // starts from idle only for eps_tau.
    always_ff @(posedge clk_proc) begin
        if (pass_next) begin
            sum_addr <= pass_addr;
        end else begin
            case (state_next)
                ST_A_CLEAR: sum_addr <= (state == ST_IDLE) ? SUM_TAU_IM : SUM_PHI_IM;
                ST_A_LOAD:  sum_addr <= job_phi ? SUM_PHI_RE : SUM_TAU_RE;
                ST_E_LOAD:  sum_addr <= job_est_b ? SUM_B : SUM_A;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk_proc) begin
        b_sel    <= B_ZERO;
        b_invert <= 1'b0;
        b_carry  <= 1'b0;
        case (state_next)
            ST_A_LOAD:  b_sel <= B_SUM;
            ST_A_NEG1: begin
                b_sel    <= B_S;
                b_invert <= 1'b1;
                b_carry  <= 1'b1;
            end
            ST_A_ITER2: begin
                b_sel    <= B_S;
                b_invert <= !direction;
                b_carry  <= !direction;
            end
            ST_M_STEP:  b_sel <= B_Z;
            ST_SHIFT:   b_carry <= shift_carry_next;
            ST_E_LOAD:  b_sel <= B_SUM;
            ST_E_SUB, ST_E_ADD: begin
                b_sel    <= bsel_t'(job_est_b ? B_AVG_B : B_AVG_A);
                b_invert <= state_next == ST_E_SUB;
                b_carry  <= state_next == ST_E_SUB;
            end
            ST_T_LOAD:  b_sel <= B_AVG_B;
            ST_T_CMP: begin
                b_sel    <= B_AVG_A;
                b_invert <= 1'b1;
                b_carry  <= 1'b1;
            end
            // a - 1 as a + ~0
            ST_T_DEC:   b_invert <= 1'b1;
            default: ;
        endcase
    end

    // ---- next state ----
    always_comb begin
        state_next = state;
        case (state)
            ST_IDLE: if (start) state_next = ST_A_CLEAR;
            ST_NEXT:
                case (job + 4'd1)
                    JOB_PHI:    state_next = ST_A_CLEAR;
                    // dtheta is held in the frequency-locked part
                    JOB_DTHETA: if (!fll) state_next = ST_M_CLEAR;
                    // The rate step forms the product of df again, and is
                    // skipped when no rate step is taken.
                    JOB_DNU:    state_next = state_t'(fll ? ST_IDLE : rate_step ? ST_M_CLEAR : ST_E_CLEAR);
                    JOB_EST_A, JOB_EST_B: state_next = ST_E_CLEAR;
                    JOB_THR:    state_next = ST_E_CLEAR;
                    JOB_END:    state_next = ST_IDLE;
                    default:    state_next = ST_M_CLEAR;
                endcase
            ST_A_CLEAR: state_next = ST_A_LOAD;
            ST_A_LOAD:  state_next = ST_A_TEST;
            ST_A_TEST:  state_next = ST_A_NORM;
            ST_A_NORM:
                if (need_shift)       state_next = ST_A_NORM;
                else if (zero_vector) state_next = ST_NEXT;
                else if (acc[51])     state_next = ST_A_NEG0;
                else                  state_next = ST_A_ITER0;
            ST_A_NEG0:  state_next = ST_A_NEG1;
            ST_A_NEG1:  state_next = ST_A_NEG2;
            ST_A_NEG2:  state_next = ST_A_ITER0;
            ST_A_ITER0: state_next = ST_A_ITER1;
            ST_A_ITER1: state_next = ST_A_ITER2;
            ST_A_ITER2: state_next = state_t'((step == 4'd15) ? ST_NEXT : ST_A_ITER0);
            ST_M_CLEAR: state_next = ST_M_STEP;
            ST_M_STEP:
                if (bit_index == 5'd23) state_next = state_t'((shift_amount != '0) ? ST_SHIFT : ST_NEXT);
            ST_SHIFT:   if (count == '0) state_next = after_shift(job);
            ST_E_CLEAR: state_next = state_t'((job == JOB_THR) ? ST_T_LOAD : ST_E_LOAD);
            ST_E_LOAD:  state_next = ST_E_SUB;
            ST_E_SUB:   state_next = state_t'((k_est != '0) ? ST_SHIFT : ST_E_ADD);
            ST_E_ADD:   state_next = ST_NEXT;
            ST_T_LOAD:  state_next = ST_T_DEC;
            ST_T_DEC:   state_next = state_t'((shift_amount != '0) ? ST_SHIFT : ST_T_CMP);
            ST_T_CMP:   state_next = ST_IDLE;
            default:    state_next = ST_IDLE;
        endcase
    end

    // ---- after a rounding shift ----
    function automatic state_t after_shift(input logic [3:0] j);
        if (j == JOB_EST_A || j == JOB_EST_B) return ST_E_ADD;
        if (j == JOB_THR) return ST_T_CMP;
        return ST_NEXT;
    endfunction

    always_ff @(posedge clk_proc) begin
        done      <= 1'b0;
        wr_dtheta <= 1'b0;
        wr_df     <= 1'b0;
        wr_dpos   <= 1'b0;
        wr_drho   <= 1'b0;
        wr_dnu    <= 1'b0;
        if (rst) begin
            state      <= ST_IDLE;
            job        <= '0;
            last_angle <= '0;
            thr_pass   <= 1'b0;
        end else begin
            case (state)
                ST_IDLE: if (start) begin
                    job       <= JOB_TAU;
                    job_phi   <= 1'b0;
                    job_est_b <= 1'b0;
                    thr_pass  <= 1'b0;
                end

                // store the finished job, then start the next one
                ST_NEXT: begin
                    wr_dpos   <= job == JOB_DPOS;
                    wr_drho   <= job == JOB_DRHO;
                    wr_dtheta <= job == JOB_DTHETA && !fll;
                    wr_df     <= job == JOB_DF;
                    wr_dnu    <= job == JOB_DNU;
                    job       <= job + 4'd1;
                    job_phi   <= job + 4'd1 == JOB_PHI;
                    job_est_b <= job + 4'd1 == JOB_EST_B;
                    if (job + 4'd1 == JOB_EPS_F) begin
                        last_angle <= z;
                        job        <= JOB_DF;
                    end
                    if (job + 4'd1 == JOB_DNU && !rate_step) job <= JOB_EST_A;
                    if (job + 4'd1 == JOB_END || (job + 4'd1 == JOB_DNU && fll)) done <= 1'b1;
                end

                // ---- angle of (acc, ys) into z ----
                ST_A_TEST: begin
                    need_shift  <= need_x || need_y;
                    zero_vector <= is_zero && !(need_x || need_y);
                end
                ST_A_NORM: begin
                    need_shift <= need_shift && (next_x || next_y);
                    step       <= '0;
                end
                ST_A_ITER2: step <= step + 4'd1;

                // ---- constant product, 23 steps, then the rounding shift ----
                ST_M_CLEAR: begin
                    bit_index    <= 5'd1;
                    constant_bit <= constant[0];
                end
                ST_M_STEP: begin
                    bit_index    <= bit_index + 5'd1;
                    constant_bit <= constant[bit_index];
                    if (bit_index == 5'd23) begin
                        rounding <= shift_amount != '0;
                        count    <= (shift_amount != '0) ? shift_amount - 6'd1 : 6'd0;
                    end
                end

                // rnd(x, s) taken as ((x >> (s - 1)) + 1) >> 1, the count
                // holding the shifts ahead of the last one
                ST_SHIFT: count <= count - (shift_wide ? 6'd4 : 6'd1);

                // ---- average update, avg + rnd(m - avg, k_est) ----
                ST_E_SUB: begin
                    rounding <= k_est != '0;
                    count    <= (k_est != '0) ? {2'b0, k_est} - 6'd1 : 6'd0;
                end

                // ---- threshold, a_avg <= (b_avg - 1) >> t ----
                ST_T_DEC: begin
                    rounding <= 1'b0;
                    count    <= shift_amount - 6'd1;
                end
                ST_T_CMP: begin
                    thr_pass <= !sum[51];
                    done     <= 1'b1;
                end

                default: ;
            endcase
            state <= state_next;
        end
    end

    // ---- estimate averages, stored as each job ends ----
    always_ff @(posedge clk_proc) begin
        if (rst || avg_clear) begin
            a_avg <= '0;
            b_avg <= '0;
        end else if (state == ST_NEXT) begin
            if (job == JOB_EST_A) a_avg <= acc[47:0];
            if (job == JOB_EST_B) b_avg <= acc[47:0];
        end
    end

    // ---- datapath ----
    always_ff @(posedge clk_proc) begin
        case (state)
            ST_A_CLEAR, ST_M_CLEAR, ST_E_CLEAR, ST_A_NEG0: acc <= '0;
            ST_A_LOAD, ST_A_NEG1, ST_A_ITER2, ST_E_LOAD, ST_E_SUB, ST_E_ADD, ST_T_LOAD, ST_T_DEC:
                acc <= sum;
            ST_A_NORM: if (need_shift) acc <= {sum[51], sum[51:1]};
            ST_M_STEP: acc <= {sum[51], sum[51:1]};
            ST_SHIFT:
                if (shift_wide) acc <= {{4{sum[51]}}, sum[51:4]};
                else            acc <= {sum[51], sum[51:1]};
            default: ;
        endcase
    end

    // ---- angle and y adders ----
    // One adder each, the subtraction taken as an inverted operand with the
    // carry entering through a guard bit.
    logic        z_subtract;
    logic [23:0] z_operand;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] z_sum, y_sum;   // bit 0 is the guard
    /* verilator lint_on UNUSEDSIGNAL */
    assign z_subtract = state == ST_NEXT || !direction;
    assign z_operand  = (state == ST_NEXT) ? last_angle : atan_table[step];
    assign z_sum      = {z, 1'b1} + {z_operand ^ {24{z_subtract}}, z_subtract};
    assign y_sum      = {ys[23:0], 1'b1} + {shifted ^ {24{direction}}, direction};

    always_ff @(posedge clk_proc) begin
        case (state)
            // eps_f replaces eps_phi only in the frequency-locked part
            ST_NEXT: if (job == JOB_DTHETA && fll) z <= last_valid ? z_sum[24:1] : 24'd0;
            ST_A_CLEAR: begin
                ys       <= sum_word[43:0];
                sticky_x <= 1'b0;
                sticky_y <= 1'b0;
                z        <= '0;
            end
            ST_A_NORM: if (need_shift) begin
                ys       <= ys >>> 1;
                sticky_x <= sticky_x | acc[0];
                sticky_y <= sticky_y | ys[0];
            end
            ST_A_NEG0: begin
                shifted <= acc[23:0];
                z       <= 24'h800000;
            end
            // direction set, so the y adder subtracts in the next state
            ST_A_NEG1: begin
                shifted   <= ys[23:0];
                ys        <= '0;
                direction <= 1'b1;
            end
            ST_A_NEG2: ys[23:0] <= y_sum[24:1];
            ST_A_ITER0: begin
                shifted   <= shift_in >>> step;
                direction <= !ys[23];
            end
            ST_A_ITER1: begin
                shifted  <= shift_in >>> step;
                ys[23:0] <= y_sum[24:1];
                z        <= z_sum[24:1];
            end
            default: ;
        endcase
    end

endmodule
