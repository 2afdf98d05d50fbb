// Fit sequencer

module eq_solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [1:0]  mode,
    input  logic [31:0] port0_data,
    input  logic        pipe_busy,
    input  logic        taps_done,
    input  logic        cap_zero,
    input  logic [29:0] s11,
    output logic        running,
    output logic        iss_valid,
    output logic        iss_phase_b,
    output logic        iss_last,
    output logic        iss_neg,
    output logic        iss_xconj,
    output logic        iss_yconj,
    output logic        iss_xswap,
    output logic        iss_yswap,
    output logic        iss_xzero,
    output logic        iss_yzero,
    output logic        iss_xconst,
    output logic [15:0] iss_xvalue,
    output logic [1:0]  iss_dest,
    output logic [4:0]  iss_dest_addr,
    output logic [4:0]  iss_shift,
    output logic        iss_clamp,
    output logic [4:0]  port0_addr,
    output logic [4:0]  port1_addr,
    output logic        wr_valid,
    output logic [4:0]  wr_addr,
    output logic        wr_re,
    output logic        wr_im,
    output logic [31:0] wr_data,
    output logic        cov_start,
    output logic        taps_start,
    output logic        whiten_start,
    output logic        st_write,
    output logic        st_read,
    output logic        st_clear,
    output logic        st_set,
    output logic [3:0]  st_word
);

    localparam logic [1:0]  MODE_REUSE = 2'd1;
    localparam logic [1:0]  MODE_BYPASS = 2'd2;
    localparam logic [15:0] GAIN = 16'd9385;

    // Operations
    localparam logic [3:0] OP_NOP = 4'd0;
    localparam logic [3:0] OP_TERM = 4'd1;
    localparam logic [3:0] OP_COV = 4'd2;
    localparam logic [3:0] OP_LOAD = 4'd3;
    localparam logic [3:0] OP_RECIP = 4'd4;
    localparam logic [3:0] OP_DIV = 4'd5;
    localparam logic [3:0] OP_SQRT = 4'd6;
    localparam logic [3:0] OP_TAPS = 4'd7;
    localparam logic [3:0] OP_WHITEN = 4'd8;
    localparam logic [3:0] OP_STW = 4'd9;
    localparam logic [3:0] OP_STR = 4'd10;
    localparam logic [3:0] OP_CLR = 4'd11;
    localparam logic [3:0] OP_BRANCH = 4'd12;
    localparam logic [3:0] OP_END = 4'd13;

    // X sources
    localparam logic [2:0] X_RF = 3'd0;
    localparam logic [2:0] X_1024 = 3'd1;
    localparam logic [2:0] X_4096 = 3'd2;
    localparam logic [2:0] X_16384 = 3'd3;
    localparam logic [2:0] X_INV = 3'd4;

    // Address modes, fixed or indexed by the loop counters into the
    // elimination array t, the solution x and the row factors f
    localparam logic [3:0] AM_FIX = 4'd0;
    localparam logic [3:0] AM_TJJ = 4'd1;
    localparam logic [3:0] AM_TIJ = 4'd2;
    localparam logic [3:0] AM_TIK = 4'd3;
    localparam logic [3:0] AM_TJK = 4'd4;
    localparam logic [3:0] AM_TJ4 = 4'd5;
    localparam logic [3:0] AM_TJ5 = 4'd6;
    localparam logic [3:0] AM_XK0 = 4'd7;
    localparam logic [3:0] AM_XK1 = 4'd8;
    localparam logic [3:0] AM_XJ0 = 4'd9;
    localparam logic [3:0] AM_XJ1 = 4'd10;
    localparam logic [3:0] AM_FI = 4'd11;
    localparam logic [3:0] AM_WTIK = 4'd12;

    // Post shifts
    localparam logic [1:0] SH_FIXED = 2'd0;
    localparam logic [1:0] SH_FACTOR = 2'd1;
    localparam logic [1:0] SH_SOLUTION = 2'd2;

    // Destinations
    localparam logic [1:0] DEST_NONE = 2'd0;
    localparam logic [1:0] DEST_RF = 2'd1;
    localparam logic [1:0] DEST_SQRT = 2'd2;

    // Loops
    localparam logic [2:0] L_NONE = 3'd0;
    localparam logic [2:0] L_I = 3'd1;
    localparam logic [2:0] L_K5I = 3'd2;
    localparam logic [2:0] L_K3 = 3'd3;
    localparam logic [2:0] L_JUP = 3'd4;
    localparam logic [2:0] L_JDN = 3'd5;

    // Branch conditions
    localparam logic [2:0] C_ALWAYS = 3'd0;
    localparam logic [2:0] C_REUSE = 3'd1;
    localparam logic [2:0] C_BYPASS = 3'd2;
    localparam logic [2:0] C_J3 = 3'd3;
    localparam logic [2:0] C_UNCAPPED = 3'd4;

    // Program labels
    localparam logic [6:0] P_PIVOT = 7'd4;
    localparam logic [6:0] P_ROWS = 7'd6;
    localparam logic [6:0] P_UPDATE = 7'd8;
    localparam logic [6:0] P_BACK = 7'd11;
    localparam logic [6:0] P_ROW = 7'd12;
    localparam logic [6:0] P_ROW_ONE = 7'd14;
    localparam logic [6:0] P_INNOVATION = 7'd19;
    localparam logic [6:0] P_WHITEN = 7'd63;
    localparam logic [6:0] P_REUSE = 7'd72;
    localparam logic [6:0] P_REUSE_WHITEN = 7'd81;

    // Register file words
    localparam logic [4:0] W_R0 = 5'd0;
    localparam logic [4:0] W_R0_10 = 5'd1;
    localparam logic [4:0] W_R1 = 5'd2;
    localparam logic [4:0] W_R2 = 5'd6;
    localparam logic [4:0] W_T = 5'd10;
    localparam logic [4:0] W_X0 = 5'd25;
    localparam logic [4:0] W_F = 5'd26;
    localparam logic [4:0] W_Q00 = 5'd27;
    localparam logic [4:0] W_Q10 = 5'd28;
    localparam logic [4:0] W_Q11 = 5'd29;
    localparam logic [4:0] W_L10 = 5'd30;
    localparam logic [4:0] W_U = 5'd31;

    typedef struct packed {
        logic [3:0] op;
        logic       sync;
        logic [2:0] xsrc;
        logic [3:0] xmode;
        logic [4:0] xaddr;
        logic       xconj;
        logic       xswap;
        logic       xreal;
        logic       xbypass;
        logic [3:0] ymode;
        logic [4:0] yaddr;
        logic       yconj;
        logic       yswap;
        logic       ybypass;
        logic       neg;
        logic       last;
        logic [1:0] shmode;
        logic [4:0] shift;
        logic       clamp;
        logic [1:0] dest;
        logic [3:0] dmode;
        logic [4:0] daddr;
        logic       gain;
        logic [1:0] frac;
        logic       dneg;
        logic       root;
        logic       radicand;
        logic [2:0] loop;
        logic [6:0] target;
        logic [1:0] setj;
        logic [2:0] cond;
        logic [3:0] word;
    } micro_t;

    // Microcode word builders
    function automatic micro_t term(input logic [2:0] xsrc, input logic [4:0] xaddr, input logic [4:0] yaddr);
        micro_t m;
        m = '0;
        m.op = OP_TERM;
        m.xmode = AM_FIX;
        m.ymode = AM_FIX;
        m.dmode = AM_FIX;
        m.shmode = SH_FIXED;
        m.dest = DEST_NONE;
        m.loop = L_NONE;
        m.cond = C_ALWAYS;
        m.xsrc = xsrc;
        m.xaddr = xaddr;
        m.yaddr = yaddr;
        m.xreal = (xsrc != X_RF);
        return m;
    endfunction

    function automatic micro_t finish(input micro_t base, input logic [4:0] shift, input logic [4:0] daddr);
        micro_t m;
        m = base;
        m.last = 1'b1;
        m.shift = shift;
        m.dest = DEST_RF;
        m.daddr = daddr;
        return m;
    endfunction

    // Innovation term: conj(x) conj(R), subtracted, absent in bypass
    function automatic micro_t innovation(input logic [4:0] xaddr, input logic [4:0] yaddr);
        micro_t m;
        m = term(X_RF, xaddr, yaddr);
        m.xconj = 1'b1;
        m.yconj = 1'b1;
        m.neg = 1'b1;
        m.xbypass = 1'b1;
        return m;
    endfunction

    // Matrix product term: an element of A0 times conj(x), absent in bypass
    function automatic micro_t product(input logic [4:0] xaddr, input logic real_part, input logic swap, input logic [4:0] yaddr);
        micro_t m;
        m = term(X_RF, xaddr, yaddr);
        m.xreal = real_part;
        m.xswap = swap;
        m.yconj = 1'b1;
        m.ybypass = 1'b1;
        return m;
    endfunction

    function automatic micro_t unit(input logic [3:0] op, input logic [4:0] xaddr);
        micro_t m;
        m = '0;
        m.op = op;
        m.xaddr = xaddr;
        return m;
    endfunction

    function automatic micro_t store(input logic [3:0] op, input logic [3:0] word);
        micro_t m;
        m = '0;
        m.op = op;
        m.word = word;
        return m;
    endfunction

    // Microcode
    function automatic micro_t microcode(input logic [6:0] pc);
        micro_t m;
        m = '0;
        case (pc)
            // Covariances, loading
            7'd0: begin
                m.op = OP_BRANCH;
                m.cond = C_REUSE;
                m.target = P_REUSE;
            end
            7'd1: m.op = OP_COV;
            7'd2: begin
                m.op = OP_LOAD;
                m.sync = 1'b1;
            end
            7'd3: begin
                m.op = OP_BRANCH;
                m.cond = C_BYPASS;
                m.target = P_INNOVATION;
                m.setj = 2'd1;
            end

            // Elimination, pivot j
            7'd4: begin
                m = unit(OP_RECIP, 5'd0);
                m.sync = 1'b1;
                m.xmode = AM_TJJ;
            end
            7'd5: begin
                m.op = OP_BRANCH;
                m.cond = C_J3;
                m.target = P_BACK;
            end
            7'd6: begin
                m = finish(term(X_INV, 5'd0, 5'd0), 5'd0, 5'd0);
                m.ymode = AM_TIJ;
                m.shmode = SH_FACTOR;
                m.dmode = AM_FI;
                m.loop = L_I;
                m.target = P_ROWS;
            end
            7'd7: begin
                m.op = OP_NOP;
                m.sync = 1'b1;
            end
            7'd8: begin
                m = term(X_1024, 5'd0, 5'd0);
                m.ymode = AM_TIK;
            end
            7'd9: begin
                m = finish(term(X_RF, 5'd0, 5'd0), 5'd10, 5'd0);
                m.xmode = AM_FI;
                m.ymode = AM_TJK;
                m.neg = 1'b1;
                m.dmode = AM_WTIK;
                m.loop = L_K5I;
                m.target = P_UPDATE;
            end
            7'd10: begin
                m.op = OP_NOP;
                m.loop = L_JUP;
                m.target = P_PIVOT;
            end

            // Back substitution, row j from 3 down to 0
            7'd11: begin
                m.op = OP_NOP;
                m.setj = 2'd2;
            end
            7'd12: begin
                m = term(X_RF, 5'd0, 5'd0);
                m.xmode = AM_TJK;
                m.ymode = AM_XK0;
                m.neg = 1'b1;
                m.loop = L_K3;
                m.target = P_ROW;
            end
            7'd13: begin
                m = finish(term(X_4096, 5'd0, 5'd0), 5'd12, 5'd0);
                m.ymode = AM_TJ4;
                m.dmode = AM_XJ0;
            end
            7'd14: begin
                m = term(X_RF, 5'd0, 5'd0);
                m.xmode = AM_TJK;
                m.ymode = AM_XK1;
                m.neg = 1'b1;
                m.loop = L_K3;
                m.target = P_ROW_ONE;
            end
            7'd15: begin
                m = finish(term(X_4096, 5'd0, 5'd0), 5'd12, 5'd0);
                m.ymode = AM_TJ5;
                m.dmode = AM_XJ1;
            end
            7'd16: begin
                m = finish(term(X_INV, 5'd0, 5'd0), 5'd0, 5'd0);
                m.sync = 1'b1;
                m.ymode = AM_XJ0;
                m.shmode = SH_SOLUTION;
                m.dmode = AM_XJ0;
            end
            7'd17: begin
                m = finish(term(X_INV, 5'd0, 5'd0), 5'd0, 5'd0);
                m.ymode = AM_XJ1;
                m.shmode = SH_SOLUTION;
                m.dmode = AM_XJ1;
            end
            7'd18: begin
                m.op = OP_NOP;
                m.sync = 1'b1;
                m.loop = L_JDN;
                m.target = P_ROW;
            end

            // Innovation Q00, Q10 and Q11, R0 minus P1 R1^H and P2 R2^H
            7'd19: begin
                m = innovation(W_X0, W_R1);
                m.sync = 1'b1;
            end
            7'd20: m = innovation(W_T + 5'd3, W_R1 + 5'd1);
            7'd21: m = innovation(W_T + 5'd8, W_R2);
            7'd22: m = innovation(W_T + 5'd13, W_R2 + 5'd1);
            7'd23: begin
                m = finish(term(X_4096, 5'd0, W_R0), 5'd12, W_Q00);
                m.clamp = 1'b1;
            end
            7'd24: m = innovation(W_X0 + 5'd1, W_R1);
            7'd25: m = innovation(W_T + 5'd4, W_R1 + 5'd1);
            7'd26: m = innovation(W_T + 5'd9, W_R2);
            7'd27: m = innovation(W_T + 5'd14, W_R2 + 5'd1);
            7'd28: m = finish(term(X_4096, 5'd0, W_R0_10), 5'd12, W_Q10);
            7'd29: m = innovation(W_X0 + 5'd1, W_R1 + 5'd2);
            7'd30: m = innovation(W_T + 5'd4, W_R1 + 5'd3);
            7'd31: m = innovation(W_T + 5'd9, W_R2 + 5'd2);
            7'd32: m = innovation(W_T + 5'd14, W_R2 + 5'd3);
            7'd33: begin
                m = finish(term(X_4096, 5'd0, W_R0), 5'd12, W_Q11);
                m.yswap = 1'b1;
                m.clamp = 1'b1;
            end

            // Cholesky factor and the gain, both dividers side by side
            7'd34: begin
                m = unit(OP_SQRT, W_Q00);
                m.sync = 1'b1;
            end
            7'd35: begin
                m = unit(OP_DIV, W_Q10);
                m.frac = 2'd1;
                m.daddr = W_L10;
            end
            7'd36: m = term(X_16384, 5'd0, W_Q11);
            7'd37: begin
                m = term(X_RF, W_L10, W_L10);
                m.yconj = 1'b1;
                m.neg = 1'b1;
                m.last = 1'b1;
                m.dest = DEST_SQRT;
            end
            7'd38: begin
                m = unit(OP_SQRT, 5'd0);
                m.sync = 1'b1;
                m.root = 1'b1;
                m.radicand = 1'b1;
            end
            7'd39: begin
                m = unit(OP_DIV, 5'd0);
                m.gain = 1'b1;
                m.daddr = W_R0;
            end
            7'd40: begin
                m = finish(term(X_RF, W_R0, W_L10), 5'd15, W_U);
                m.xswap = 1'b1;
                m.xreal = 1'b1;
            end
            7'd41: begin
                m = unit(OP_DIV, W_U);
                m.sync = 1'b1;
                m.frac = 2'd2;
                m.dneg = 1'b1;
                m.daddr = W_R0_10;
            end

            // A1 = A0 P1 and A2 = A0 P2, with a0 and c0 in word 0 and b0 in word 1
            7'd42: m = finish(product(W_R0, 1'b1, 1'b0, W_X0), 5'd12, W_R1);
            7'd43: m = finish(product(W_R0, 1'b1, 1'b0, W_T + 5'd3), 5'd12, W_R1 + 5'd1);
            7'd44: m = product(W_R0_10, 1'b0, 1'b0, W_X0);
            7'd45: m = finish(product(W_R0, 1'b1, 1'b1, W_X0 + 5'd1), 5'd12, W_R1 + 5'd2);
            7'd46: m = product(W_R0_10, 1'b0, 1'b0, W_T + 5'd3);
            7'd47: m = finish(product(W_R0, 1'b1, 1'b1, W_T + 5'd4), 5'd12, W_R1 + 5'd3);
            7'd48: m = finish(product(W_R0, 1'b1, 1'b0, W_T + 5'd8), 5'd12, W_R2);
            7'd49: m = finish(product(W_R0, 1'b1, 1'b0, W_T + 5'd13), 5'd12, W_R2 + 5'd1);
            7'd50: m = product(W_R0_10, 1'b0, 1'b0, W_T + 5'd8);
            7'd51: m = finish(product(W_R0, 1'b1, 1'b1, W_T + 5'd9), 5'd12, W_R2 + 5'd2);
            7'd52: m = product(W_R0_10, 1'b0, 1'b0, W_T + 5'd13);
            7'd53: m = finish(product(W_R0, 1'b1, 1'b1, W_T + 5'd14), 5'd12, W_R2 + 5'd3);

            // Record, whitened taps and samples, a second tap pass for the gain cap
            7'd54: begin
                m.op = OP_CLR;
                m.sync = 1'b1;
            end
            7'd55: m = store(OP_STW, 4'd0);
            7'd56: m = store(OP_STW, 4'd1);
            7'd57: m = store(OP_STW, 4'd2);
            7'd58: m = store(OP_STW, 4'd3);
            7'd59: m = store(OP_STW, 4'd4);
            7'd60: m.op = OP_TAPS;
            7'd61: begin
                m.op = OP_BRANCH;
                m.cond = C_UNCAPPED;
                m.target = P_WHITEN;
            end
            7'd62: m.op = OP_TAPS;
            7'd63: m.op = OP_WHITEN;
            7'd64: m = store(OP_STW, 4'd5);
            7'd65: m = store(OP_STW, 4'd6);
            7'd66: m = store(OP_STW, 4'd7);
            7'd67: m = store(OP_STW, 4'd8);
            7'd68: m = store(OP_STW, 4'd9);
            7'd69: m = store(OP_STW, 4'd10);
            7'd70: m = store(OP_STW, 4'd11);
            7'd71: m.op = OP_END;

            // Reuse with the stored matrices and new taps
            7'd72: m = store(OP_STR, 4'd0);
            7'd73: m = store(OP_STR, 4'd1);
            7'd74: m = store(OP_STR, 4'd2);
            7'd75: m = store(OP_STR, 4'd3);
            7'd76: m = store(OP_STR, 4'd4);
            7'd77: m = store(OP_STR, 4'd11);
            7'd78: begin
                m.op = OP_TAPS;
                m.sync = 1'b1;
            end
            7'd79: begin
                m.op = OP_BRANCH;
                m.cond = C_UNCAPPED;
                m.target = P_REUSE_WHITEN;
            end
            7'd80: m.op = OP_TAPS;
            7'd81: m.op = OP_WHITEN;
            7'd82: m.op = OP_CLR;
            7'd83: m = store(OP_STW, 4'd5);
            7'd84: m = store(OP_STW, 4'd6);
            7'd85: m = store(OP_STW, 4'd7);
            7'd86: m = store(OP_STW, 4'd8);
            7'd87: m = store(OP_STW, 4'd9);
            7'd88: m = store(OP_STW, 4'd10);
            7'd89: m = store(OP_STW, 4'd11);
            default: m.op = OP_END;
        endcase
        return m;
    endfunction

    // Element t(row, column), from the loaded covariances while j is 0 and
    // from the updated region afterwards
    function automatic logic [6:0] element(input logic [2:0] row, input logic [2:0] column, input logic [2:0] pivot);
        logic [4:0] addr;
        logic       conj;
        logic       swap;
        addr = W_T + 5'(5 * (int'(row) - 1) + int'(column) - 1);
        conj = 1'b0;
        swap = 1'b0;
        if (pivot == 3'd0) begin
            case ({row[1:0], column})
                5'b00_000: addr = W_R0;
                5'b00_001: {addr, conj} = {W_R0_10, 1'b1};
                5'b00_010: addr = W_R1;
                5'b00_011: addr = W_R1 + 5'd1;
                5'b00_100: {addr, conj} = {W_R1, 1'b1};
                5'b00_101: {addr, conj} = {W_R1 + 5'd2, 1'b1};
                5'b01_000: addr = W_R0_10;
                5'b01_001: {addr, swap} = {W_R0, 1'b1};
                5'b01_010: addr = W_R1 + 5'd2;
                5'b01_011: addr = W_R1 + 5'd3;
                5'b01_100: {addr, conj} = {W_R1 + 5'd1, 1'b1};
                5'b01_101: {addr, conj} = {W_R1 + 5'd3, 1'b1};
                5'b10_000: {addr, conj} = {W_R1, 1'b1};
                5'b10_001: {addr, conj} = {W_R1 + 5'd2, 1'b1};
                5'b10_010: addr = W_R0;
                5'b10_011: {addr, conj} = {W_R0_10, 1'b1};
                5'b10_100: {addr, conj} = {W_R2, 1'b1};
                5'b10_101: {addr, conj} = {W_R2 + 5'd2, 1'b1};
                5'b11_000: {addr, conj} = {W_R1 + 5'd1, 1'b1};
                5'b11_001: {addr, conj} = {W_R1 + 5'd3, 1'b1};
                5'b11_010: addr = W_R0_10;
                5'b11_011: {addr, swap} = {W_R0, 1'b1};
                5'b11_100: {addr, conj} = {W_R2 + 5'd1, 1'b1};
                5'b11_101: {addr, conj} = {W_R2 + 5'd3, 1'b1};
                default: addr = W_R0;
            endcase
        end
        return {swap, conj, addr};
    endfunction

    // Solution x(row, c), in its own words for row 0 and in place of t(row, 4 + c) otherwise
    function automatic logic [4:0] solution(input logic [2:0] row, input logic c);
        if (row == 3'd0) begin
            return W_X0 + 5'(c);
        end
        return W_T + 5'(5 * (int'(row) - 1) + 3 + int'(c));
    endfunction

    function automatic logic [6:0] locate(input logic [3:0] am, input logic [4:0] fixed, input logic [2:0] j, input logic [2:0] i, input logic [2:0] k);
        case (am)
            AM_TJJ: return element(j, j, j);
            AM_TIJ: return element(i, j, j);
            AM_TIK: return element(i, k, j);
            AM_TJK: return element(j, k, j);
            AM_TJ4: return element(j, 3'd4, j);
            AM_TJ5: return element(j, 3'd5, j);
            AM_XK0: return {2'b00, solution(k, 1'b0)};
            AM_XK1: return {2'b00, solution(k, 1'b1)};
            AM_XJ0: return {2'b00, solution(j, 1'b0)};
            AM_XJ1: return {2'b00, solution(j, 1'b1)};
            AM_FI: return {2'b00, W_F + 5'(i)};
            AM_WTIK: return {2'b00, W_T + 5'(5 * (int'(i) - 1) + int'(k) - 1)};
            default: return {2'b00, fixed};
        endcase
    endfunction

    // Sequencer state
    logic [6:0]  pc;
    logic [1:0]  step;
    logic        phase_b;
    logic [2:0]  j;
    logic [2:0]  i;
    logic [2:0]  k;
    logic [1:0]  mode_q;
    logic [15:0] inverse [4];
    logic [3:0]  norm [4];
    logic [15:0] l00;
    logic [15:0] l11;
    logic [15:0] load;
    logic [31:0] diagonal;

    micro_t      ins;
    logic [6:0]  xloc;
    logic [6:0]  yloc;
    logic [6:0]  dloc;

    assign ins = microcode(pc);
    assign xloc = locate(ins.xmode, ins.xaddr, j, i, k);
    assign yloc = locate(ins.ymode, ins.yaddr, j, i, k);
    assign dloc = locate(ins.dmode, ins.daddr, j, i, k);

    // Two dividers for the real and imaginary parts (or a0 and c0), square root
    logic        div_start;
    logic        div_recip;
    logic [15:0] div_numerator [2];
    logic [15:0] div_denominator [2];
    logic        div_done;
    logic [15:0] div_quotient [2];
    logic [3:0]  div_norm;
    logic        sqrt_start;
    logic [29:0] sqrt_radicand;
    logic        sqrt_done;
    logic [14:0] sqrt_root;

    eq_divider u_divider_re (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (div_start),
        .recip       (div_recip),
        .numerator   (div_numerator[0]),
        .frac_sel    (ins.frac),
        .denominator (div_denominator[0]),
        .done        (div_done),
        .quotient    (div_quotient[0]),
        .norm_shift  (div_norm)
    );

    eq_divider u_divider_im (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (div_start && ins.op == OP_DIV),
        .recip       (1'b0),
        .numerator   (div_numerator[1]),
        .frac_sel    (ins.frac),
        .denominator (div_denominator[1]),
        .done        (),
        .quotient    (div_quotient[1]),
        .norm_shift  ()
    );

    eq_sqrt u_sqrt (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (sqrt_start),
        .radicand (sqrt_radicand),
        .done     (sqrt_done),
        .root     (sqrt_root)
    );

    always_comb begin
        div_recip = (ins.op == OP_RECIP);
        div_numerator[0] = ins.gain ? GAIN : port0_data[15:0];
        div_numerator[1] = ins.gain ? GAIN : port0_data[31:16];
        div_denominator[0] = div_recip ? port0_data[15:0] : l00;
        div_denominator[1] = ins.gain ? l11 : l00;
        sqrt_radicand = ins.radicand ? s11 : {port0_data[15:0], 14'd0};
        div_start = running && step == 2'd1 && (ins.op == OP_RECIP || ins.op == OP_DIV);
        sqrt_start = running && step == 2'd1 && (ins.op == OP_SQRT);
    end

    // Control decisions
    logic held;
    logic skip;
    logic issue;
    logic complete;
    logic taken;

    assign held = ins.sync && step == 2'd0 && !phase_b && pipe_busy;
    assign skip = (ins.op == OP_TERM) && (ins.loop == L_K3) && (k > 3'd3);

    always_comb begin
        issue = 1'b0;
        complete = 1'b0;
        if (running && !held) begin
            case (ins.op)
                OP_TERM: begin
                    issue = !skip;
                    complete = skip || ins.xreal || phase_b;
                end
                OP_COV: complete = (step == 2'd2) && !pipe_busy;
                OP_LOAD: complete = (step == 2'd3);
                OP_RECIP, OP_DIV: complete = (step == 2'd2) && div_done;
                OP_SQRT: complete = (step == 2'd2) && sqrt_done;
                OP_TAPS: complete = (step != 2'd0) && taps_done;
                OP_END: complete = 1'b0;
                default: complete = 1'b1;
            endcase
        end
    end

    always_comb begin
        case (ins.cond)
            C_REUSE: taken = (mode_q == MODE_REUSE);
            C_BYPASS: taken = (mode_q == MODE_BYPASS);
            C_J3: taken = (j == 3'd3);
            C_UNCAPPED: taken = cap_zero;
            default: taken = 1'b1;
        endcase
    end

    // Program counter, loop counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            pc <= '0;
            step <= '0;
            phase_b <= 1'b0;
            j <= '0;
            i <= 3'd1;
            k <= 3'd1;
            mode_q <= '0;
        end else if (start) begin
            running <= 1'b1;
            pc <= '0;
            step <= '0;
            phase_b <= 1'b0;
            j <= '0;
            i <= 3'd1;
            k <= 3'd1;
            mode_q <= mode;
        end else if (running && !held) begin
            if (ins.op == OP_END) begin
                running <= 1'b0;
            end
            if (!complete) begin
                if (ins.op == OP_TERM) begin
                    phase_b <= 1'b1;
                end else if (step != 2'd2 || ins.op == OP_LOAD) begin
                    step <= step + 2'd1;
                end
            end else begin
                step <= '0;
                phase_b <= 1'b0;
                pc <= pc + 7'd1;
                case (ins.loop)
                    L_I: begin
                        if (i < 3'd3) begin
                            i <= i + 3'd1;
                            pc <= ins.target;
                        end else begin
                            i <= j + 3'd1;
                        end
                    end
                    L_K5I: begin
                        if (k < 3'd5) begin
                            k <= k + 3'd1;
                            pc <= ins.target;
                        end else if (i < 3'd3) begin
                            i <= i + 3'd1;
                            k <= j + 3'd1;
                            pc <= ins.target;
                        end else begin
                            i <= j + 3'd1;
                            k <= j + 3'd1;
                        end
                    end
                    L_K3: begin
                        if (k < 3'd3) begin
                            k <= k + 3'd1;
                            pc <= ins.target;
                        end else begin
                            k <= j + 3'd1;
                        end
                    end
                    L_JUP: begin
                        j <= j + 3'd1;
                        i <= j + 3'd2;
                        k <= j + 3'd2;
                        pc <= ins.target;
                    end
                    L_JDN: begin
                        if (j != 3'd0) begin
                            j <= j - 3'd1;
                            i <= j;
                            k <= j;
                            pc <= ins.target;
                        end
                    end
                    default: begin
                    end
                endcase
                if (ins.op == OP_BRANCH && taken) begin
                    pc <= ins.target;
                end
                if (ins.setj == 2'd1) begin
                    j <= 3'd0;
                    i <= 3'd1;
                    k <= 3'd1;
                end else if (ins.setj == 2'd2) begin
                    j <= 3'd3;
                    i <= 3'd4;
                    k <= 3'd4;
                end
            end
        end
    end

    // Pivot reciprocals, factor diagonal, loading
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                inverse[n] <= '0;
                norm[n] <= '0;
            end
            l00 <= '0;
            l11 <= '0;
            load <= '0;
            diagonal <= '0;
        end else begin
            if (running && ins.op == OP_RECIP && complete) begin
                inverse[j[1:0]] <= div_quotient[0];
                norm[j[1:0]] <= div_norm;
            end
            if (running && ins.op == OP_SQRT && complete) begin
                if (ins.root) begin
                    l11 <= {1'b0, sqrt_root};
                end else begin
                    l00 <= {1'b0, sqrt_root};
                end
            end
            if (running && ins.op == OP_LOAD && step == 2'd1) begin
                diagonal <= port0_data;
            end
            if (running && ins.op == OP_LOAD && step == 2'd2) begin
                load <= 16'(($signed(diagonal[15:0]) + $signed(diagonal[31:16]) + 17'sd128) >>> 7);
            end
        end
    end

    // Post shift of the term
    logic [4:0] term_shift;

    always_comb begin
        case (ins.shmode)
            SH_FACTOR: term_shift = 5'd19 - {1'b0, norm[j[1:0]]};
            SH_SOLUTION: term_shift = 5'd17 - {1'b0, norm[j[1:0]]};
            default: term_shift = ins.shift;
        endcase
    end

    // Issue to MAC pair 0, register file ports and commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_valid <= 1'b0;
            iss_phase_b <= 1'b0;
            iss_last <= 1'b0;
            iss_neg <= 1'b0;
            iss_xconj <= 1'b0;
            iss_yconj <= 1'b0;
            iss_xswap <= 1'b0;
            iss_yswap <= 1'b0;
            iss_xzero <= 1'b0;
            iss_yzero <= 1'b0;
            iss_xconst <= 1'b0;
            iss_xvalue <= '0;
            iss_dest <= '0;
            iss_dest_addr <= '0;
            iss_shift <= '0;
            iss_clamp <= 1'b0;
            port0_addr <= '0;
            port1_addr <= '0;
            wr_valid <= 1'b0;
            wr_addr <= '0;
            wr_re <= 1'b0;
            wr_im <= 1'b0;
            wr_data <= '0;
            cov_start <= 1'b0;
            taps_start <= 1'b0;
            whiten_start <= 1'b0;
            st_write <= 1'b0;
            st_read <= 1'b0;
            st_clear <= 1'b0;
            st_set <= 1'b0;
            st_word <= '0;
        end else begin
            iss_valid <= issue;
            wr_valid <= 1'b0;
            cov_start <= 1'b0;
            taps_start <= 1'b0;
            whiten_start <= 1'b0;
            st_write <= 1'b0;
            st_read <= 1'b0;
            st_clear <= 1'b0;
            st_set <= 1'b0;

            if (issue) begin
                iss_phase_b <= phase_b;
                iss_last <= ins.last && (ins.xreal || phase_b);
                iss_neg <= ins.neg;
                iss_xconj <= ins.xconj ^ xloc[5];
                iss_yconj <= ins.yconj ^ yloc[5];
                iss_xswap <= ins.xswap ^ xloc[6];
                iss_yswap <= ins.yswap ^ yloc[6];
                iss_xzero <= ins.xbypass && (mode_q == MODE_BYPASS);
                iss_yzero <= ins.ybypass && (mode_q == MODE_BYPASS);
                iss_xconst <= (ins.xsrc != X_RF);
                case (ins.xsrc)
                    X_1024: iss_xvalue <= 16'd1024;
                    X_4096: iss_xvalue <= 16'd4096;
                    X_16384: iss_xvalue <= 16'd16384;
                    default: iss_xvalue <= inverse[j[1:0]];
                endcase
                iss_dest <= ins.dest;
                iss_dest_addr <= dloc[4:0];
                iss_shift <= term_shift;
                iss_clamp <= ins.clamp;
            end

            // Operand and source reads
            if (running) begin
                port0_addr <= xloc[4:0];
                port1_addr <= yloc[4:0];
                if (ins.op == OP_STW) begin
                    port0_addr <= {ins.word, 1'b0};
                    port1_addr <= {ins.word, 1'b1};
                end
            end

            if (running && !held) begin
                case (ins.op)
                    OP_COV: cov_start <= (step == 2'd0);
                    OP_TAPS: taps_start <= (step == 2'd0);
                    OP_WHITEN: whiten_start <= 1'b1;
                    OP_CLR: st_clear <= 1'b1;
                    OP_STW: begin
                        st_write <= 1'b1;
                        st_word <= ins.word;
                        st_set <= (ins.word == 4'd11);
                    end
                    OP_STR: begin
                        st_read <= 1'b1;
                        st_word <= ins.word;
                    end
                    OP_LOAD: begin
                        if (step == 2'd3) begin
                            wr_valid <= 1'b1;
                            wr_addr <= W_R0;
                            wr_re <= 1'b1;
                            wr_im <= 1'b1;
                            wr_data <= {diagonal[31:16] + load, diagonal[15:0] + load};
                        end
                    end
                    OP_DIV: begin
                        if (complete) begin
                            wr_valid <= 1'b1;
                            wr_addr <= ins.daddr;
                            wr_re <= 1'b1;
                            wr_im <= 1'b1;
                            if (ins.dneg) begin
                                wr_data <= {-div_quotient[1], -div_quotient[0]};
                            end else begin
                                wr_data <= {div_quotient[1], div_quotient[0]};
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
