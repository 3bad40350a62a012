// ------------------------------------------------------------------
// flamingo_dpd_tb_pkg.sv    Reference arithmetic of the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package flamingo_dpd_tb_pkg;

    // ==================================================================
    // Rounding and saturation
    // ==================================================================

    function automatic longint rnd(input longint value, input int shift);
        rnd = (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint sat(input longint value, input int bits);
        longint high;
        longint low;
        high = (64'sd1 <<< (bits - 1)) - 1;
        low  = -(64'sd1 <<< (bits - 1));
        if (value > high)
            sat = high;
        else if (value < low)
            sat = low;
        else
            sat = value;
    endfunction

    function automatic int sext12(input logic [11:0] value);
        sext12 = int'($signed(value));
    endfunction

    function automatic int sext16(input logic [15:0] value);
        sext16 = int'($signed(value));
    endfunction

    // 16-bit stream component to the 12-bit basis input
    function automatic int to_x12(input logic [15:0] value);
        to_x12 = int'(sat(rnd(longint'(sext16(value)), 4), 12));
    endfunction

    // ==================================================================
    // Basis terms
    // ==================================================================

    // Term t = (k, d) uses x(n-d) * |x(n)|^(2k)
    function automatic int term_power(input int t);
        case (t)
            1, 4, 5: term_power = 1;
            2, 6:    term_power = 2;
            default: term_power = 0;
        endcase
    endfunction

    function automatic int term_delay(input int t);
        case (t)
            3, 4, 6: term_delay = 1;
            5, 7:    term_delay = 2;
            default: term_delay = 0;
        endcase
    endfunction

    // x0 = x(n), x1 = x(n-1), x2 = x(n-2); result im in [63:32], re in [31:0]
    function automatic logic [63:0] basis_term(input int t,
                                               input int x0_re, input int x0_im,
                                               input int x1_re, input int x1_im,
                                               input int x2_re, input int x2_im);
        longint power2;
        longint power4;
        longint scale;
        int     base_re;
        int     base_im;
        int     term_re;
        int     term_im;

        power2 = (longint'(x0_re) * x0_re + longint'(x0_im) * x0_im) >>> 11;
        if (power2 > 2047)
            power2 = 2047;
        power4 = (power2 * power2) >>> 11;

        case (term_delay(t))
            1: begin
                base_re = x1_re;
                base_im = x1_im;
            end
            2: begin
                base_re = x2_re;
                base_im = x2_im;
            end
            default: begin
                base_re = x0_re;
                base_im = x0_im;
            end
        endcase

        case (term_power(t))
            1: scale = power2;
            2: scale = power4;
            default: scale = 0;
        endcase

        if (term_power(t) == 0) begin
            term_re = base_re;
            term_im = base_im;
        end else begin
            term_re = int'(sat(rnd(longint'(base_re) * scale, 11), 12));
            term_im = int'(sat(rnd(longint'(base_im) * scale, 11), 12));
        end
        basis_term = {term_im, term_re};
    endfunction

    // ==================================================================
    // Actuator output
    // ==================================================================

    // Coefficient t in [24t+23:24t]: re [11:0], im [23:12]; output Q [31:16], I [15:0]
    function automatic logic [31:0] actuator_output(input logic [191:0] coef, input int terms,
                                                    input int x0_re, input int x0_im,
                                                    input int x1_re, input int x1_im,
                                                    input int x2_re, input int x2_im);
        longint      acc_re;
        longint      acc_im;
        logic [63:0] term;
        longint      term_re;
        longint      term_im;
        longint      coef_re;
        longint      coef_im;
        longint      out_re;
        longint      out_im;

        acc_re = 0;
        acc_im = 0;
        for (int t = 0; t < terms; t++) begin
            term    = basis_term(t, x0_re, x0_im, x1_re, x1_im, x2_re, x2_im);
            term_re = longint'($signed(term[31:0]));
            term_im = longint'($signed(term[63:32]));
            coef_re = longint'(sext12(coef[24*t +: 12]));
            coef_im = longint'(sext12(coef[24*t + 12 +: 12]));
            acc_re  = acc_re + coef_re * term_re - coef_im * term_im;
            acc_im  = acc_im + coef_re * term_im + coef_im * term_re;
        end
        out_re = sat(rnd(acc_re, 6), 16);
        out_im = sat(rnd(acc_im, 6), 16);
        actuator_output = {out_im[15:0], out_re[15:0]};
    endfunction

    // ==================================================================
    // Fractional-delay filter taps
    // ==================================================================

    // round(value / divisor), half away from zero
    function automatic int round_ratio(input longint value, input longint divisor);
        longint magnitude;
        magnitude = (value < 0) ? -value : value;
        magnitude = (2 * magnitude + divisor) / (2 * divisor);
        round_ratio = int'((value < 0) ? -magnitude : magnitude);
    endfunction

    // h_k(mu) = round(1024 * L_k(mu / 16)), Lagrange nodes -1, 0, 1, 2
    function automatic int lagrange_tap(input int mu, input int k);
        longint m;
        m = longint'(mu);
        case (k)
            0:       lagrange_tap = round_ratio(-m * (m - 16) * (m - 32), 24);
            1:       lagrange_tap = round_ratio((m + 16) * (m - 16) * (m - 32), 8);
            2:       lagrange_tap = round_ratio(-(m + 16) * m * (m - 32), 8);
            default: lagrange_tap = round_ratio((m + 16) * m * (m - 16), 24);
        endcase
    endfunction

    // ==================================================================
    // Reduction reference
    // ==================================================================

    localparam int RECORD_LENGTH = 1024;
    localparam int BANK_DEPTH    = 256;

    // Inputs: records as read from the register port
    logic [31:0] record_fb  [RECORD_LENGTH];
    logic [31:0] record_act [RECORD_LENGTH];

    // Outputs: bank words of lane 0 and lane 1, which entries were written, peak lag and metric
    logic [31:0] bank_re0 [BANK_DEPTH];
    logic [31:0] bank_im0 [BANK_DEPTH];
    logic [31:0] bank_re1 [BANK_DEPTH];
    logic [31:0] bank_im1 [BANK_DEPTH];
    bit          bank_written [BANK_DEPTH];
    int          peak_lag;
    longint      peak_metric;

    int z_re [RECORD_LENGTH];
    int z_im [RECORD_LENGTH];
    int g_re [RECORD_LENGTH];
    int g_im [RECORD_LENGTH];

    function automatic int entry_count(input int terms);
        entry_count = terms * (terms + 1) / 2 + terms;
    endfunction

    // q(a * conj(b)); im in [63:32], re in [31:0]
    function automatic logic [63:0] product_conj(input int a_re, input int a_im,
                                                 input int b_re, input int b_im);
        longint re;
        longint im;
        re = longint'(a_re) * b_re + longint'(a_im) * b_im;
        im = longint'(a_im) * b_re - longint'(a_re) * b_im;
        re = rnd(re, 2);
        im = rnd(im, 2);
        product_conj = {im[31:0], re[31:0]};
    endfunction

    function automatic void reduce(input int delay0, input int delay1, input int terms);
        int          mu;
        longint      sum_re;
        longint      sum_im;
        logic [63:0] product;
        int          acc0_re [128];
        int          acc0_im [128];
        int          acc1_re [128];
        int          acc1_im [128];
        longint      peak_re;
        longint      peak_im;
        longint      metric;
        longint      best;
        int          term_re [8];
        int          term_im [8];
        logic [63:0] term;
        int          entry;
        int          lane;
        int          cov_re [2][64];
        int          cov_im [2][64];
        int          n_base;

        // Actuator and feedback samples
        for (int n = 0; n < RECORD_LENGTH; n++) begin
            z_re[n] = to_x12(record_act[n][15:0]);
            z_im[n] = to_x12(record_act[n][31:16]);
        end

        // Fractional-delay filter, mu of the output sample's lane
        for (int m = 0; m < RECORD_LENGTH; m++) begin
            g_re[m] = 0;
            g_im[m] = 0;
        end
        for (int m = 1; m <= RECORD_LENGTH - 3; m++) begin
            mu = (m % 2 == 0) ? delay0 : delay1;
            sum_re = 0;
            sum_im = 0;
            for (int k = 0; k < 4; k++) begin
                sum_re = sum_re + longint'(lagrange_tap(mu, k)) * sext12(record_fb[m - 1 + k][11:0]);
                sum_im = sum_im + longint'(lagrange_tap(mu, k)) * sext12(record_fb[m - 1 + k][23:12]);
            end
            g_re[m] = int'(sat(rnd(sum_re, 10), 12));
            g_im[m] = int'(sat(rnd(sum_im, 10), 12));
        end

        // Correlation pass, window n = 3..258
        for (int l = 0; l < 128; l++) begin
            acc0_re[l] = 0;
            acc0_im[l] = 0;
            acc1_re[l] = 0;
            acc1_im[l] = 0;
            for (int p = 0; p < 128; p++) begin
                product    = product_conj(g_re[3 + 2*p + l], g_im[3 + 2*p + l], z_re[3 + 2*p], z_im[3 + 2*p]);
                acc0_re[l] = acc0_re[l] + int'($signed(product[31:0]));
                acc0_im[l] = acc0_im[l] + int'($signed(product[63:32]));
                product    = product_conj(g_re[4 + 2*p + l], g_im[4 + 2*p + l], z_re[4 + 2*p], z_im[4 + 2*p]);
                acc1_re[l] = acc1_re[l] + int'($signed(product[31:0]));
                acc1_im[l] = acc1_im[l] + int'($signed(product[63:32]));
            end
        end

        // Peak of |Re S| + |Im S|, lowest lag on ties
        best     = -1;
        peak_lag = 0;
        for (int l = 0; l < 128; l++) begin
            peak_re = longint'(acc0_re[l]) + longint'(acc1_re[l]);
            peak_im = longint'(acc0_im[l]) + longint'(acc1_im[l]);
            metric  = ((peak_re < 0) ? -peak_re : peak_re) + ((peak_im < 0) ? -peak_im : peak_im);
            if (metric > best) begin
                best     = metric;
                peak_lag = l;
            end
        end
        peak_metric = best;

        // Covariance and cross vector, window n = 3..894 on u(n) = g(n + L)
        for (int e = 0; e < 64; e++) begin
            cov_re[0][e] = 0;
            cov_im[0][e] = 0;
            cov_re[1][e] = 0;
            cov_im[1][e] = 0;
        end
        for (int n = 3; n <= 894; n++) begin
            lane   = (n % 2 == 1) ? 0 : 1;
            n_base = n + peak_lag;
            for (int t = 0; t < terms; t++) begin
                term = basis_term(t, g_re[n_base], g_im[n_base], g_re[n_base - 1], g_im[n_base - 1],
                                  g_re[n_base - 2], g_im[n_base - 2]);
                term_re[t] = int'($signed(term[31:0]));
                term_im[t] = int'($signed(term[63:32]));
            end
            entry = 0;
            for (int i = 0; i < terms; i++) begin
                for (int j = i; j < terms; j++) begin
                    product = product_conj(term_re[i], term_im[i], term_re[j], term_im[j]);
                    cov_re[lane][entry] = cov_re[lane][entry] + int'($signed(product[31:0]));
                    cov_im[lane][entry] = cov_im[lane][entry] + int'($signed(product[63:32]));
                    entry++;
                end
            end
            for (int i = 0; i < terms; i++) begin
                // Cross vector: conj(T_i) * z
                sum_re = longint'(term_re[i]) * z_re[n] + longint'(term_im[i]) * z_im[n];
                sum_im = longint'(term_re[i]) * z_im[n] - longint'(term_im[i]) * z_re[n];
                cov_re[lane][entry] = cov_re[lane][entry] + int'(rnd(sum_re, 2));
                cov_im[lane][entry] = cov_im[lane][entry] + int'(rnd(sum_im, 2));
                entry++;
            end
        end

        // Bank images
        for (int a = 0; a < BANK_DEPTH; a++) begin
            bank_re0[a]     = 32'h0;
            bank_im0[a]     = 32'h0;
            bank_re1[a]     = 32'h0;
            bank_im1[a]     = 32'h0;
            bank_written[a] = 1'b0;
        end
        for (int l = 0; l < 128; l++) begin
            bank_re0[l]     = acc0_re[l];
            bank_im0[l]     = acc0_im[l];
            bank_re1[l]     = acc1_re[l];
            bank_im1[l]     = acc1_im[l];
            bank_written[l] = 1'b1;
        end
        for (int e = 0; e < entry_count(terms); e++) begin
            bank_re0[128 + e]     = cov_re[0][e];
            bank_im0[128 + e]     = cov_im[0][e];
            bank_re1[128 + e]     = cov_re[1][e];
            bank_im1[128 + e]     = cov_im[1][e];
            bank_written[128 + e] = 1'b1;
        end
    endfunction

endpackage
