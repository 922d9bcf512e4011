// ------------------------------------------------------------------
// kkrx_lms.sv : LMS tap update, history and tap broadcast
// ------------------------------------------------------------------

module kkrx_lms (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         error_valid,
    input  logic [31:0]  error,
    input  logic         hist_valid,
    input  logic [95:0]  hist_data,
    input  logic         adapt_enable,
    input  logic [4:0]   step_shift,
    input  logic         tap_load,
    input  logic [191:0] tap_load_value,
    output logic [191:0] taps
);

    // A word is read one cycle after it is written, so a read never meets
    // the write of its own address.
    localparam int HISTORY_OFFSET = 1;

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------

    logic       adapt;
    logic [3:0] shift;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            adapt <= 1'b0;
            shift <= '0;
        end else begin
            adapt <= adapt_enable;
            shift <= (step_shift > 5'd15) ? 4'd15 : step_shift[3:0];
        end
    end

    // ------------------------------------------------------------------
    // History memories
    // ------------------------------------------------------------------

    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic        arrive_valid;
    logic [95:0] arrive_data;
    logic        write_enable;
    logic [95:0] write_data;
    logic        read_enable;
    logic        read_valid;
    logic [47:0] read_data0;
    logic [47:0] read_data1;
    logic [47:0] history0;
    logic [47:0] history1;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= 6'(64 - HISTORY_OFFSET);
            arrive_valid <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 6'd1;
            read_pointer <= read_pointer + 6'd1;
            arrive_valid <= hist_valid;
            write_enable <= arrive_valid;
            read_enable <= write_enable;
            read_valid <= read_enable;
        end
    end

    // u_mimo sits far from the macros, so the history values first pass a
    // register of their own.
    always_ff @(posedge core_clk) begin
        arrive_data <= hist_data;
    end

    // The two slots' values of each lane enter the running mean as one sum,
    // formed on the way in, so that the mean's update adds three operands.
    logic signed [8:0] arrive_pair [6];

    always_ff @(posedge core_clk) begin
        for (int j = 0; j < 6; j++) begin
            arrive_pair[j] <= 9'($signed(hist_data[8*j +: 8])) + 9'($signed(hist_data[48+8*j +: 8]));
        end
    end

    // ------------------------------------------------------------------
    // History centering
    // ------------------------------------------------------------------

    // Every value is stored less 7/8 of its running mean. The carrier makes
    // the mean about ten times larger than the data part, and a step that
    // keeps the raw carrier direction stable is far too small to follow a
    // polarization rotation. The mean has MEAN_SHIFT fraction bits and a
    // time constant of 2^(MEAN_SHIFT - 1) valid cycles. Both slots share it.
    localparam int MEAN_SHIFT = 8;
    localparam int CARRIER_SHIFT = 3;

    logic signed [17:0] mean     [6];
    logic signed [17:0] kept     [6];
    logic signed [17:0] rounded  [6];
    logic signed [8:0]  offset   [6];
    logic signed [9:0]  centered [2][6];

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            kept[j] = mean[j] - (mean[j] >>> CARRIER_SHIFT);
            rounded[j] = (kept[j] + (18'sd1 <<< (MEAN_SHIFT - 1))) >>> MEAN_SHIFT;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int j = 0; j < 6; j++) begin
            if (!rst_n) begin
                mean[j] <= '0;
                offset[j] <= '0;
            end else begin
                if (arrive_valid) begin
                    mean[j] <= mean[j] + 18'(arrive_pair[j]) - (mean[j] >>> (MEAN_SHIFT - 1));
                end
                offset[j] <= 9'(rounded[j]);
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            for (int j = 0; j < 6; j++) begin
                centered[slot][j] = 10'($signed(arrive_data[48*slot+8*j +: 8])) - 10'(offset[j]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            for (int j = 0; j < 6; j++) begin
                if (centered[slot][j] > 10'sd127) begin
                    write_data[48*slot+8*j +: 8] <= 8'h7f;
                end else if (centered[slot][j] < -10'sd128) begin
                    write_data[48*slot+8*j +: 8] <= 8'h80;
                end else begin
                    write_data[48*slot+8*j +: 8] <= centered[slot][j][7:0];
                end
            end
        end
    end

    kkrx_hist_ram u_hist0 (
        .clk           (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer),
        .read_data     (read_data0),
        .write_enable  (write_enable),
        .write_address (write_pointer),
        .write_data    (write_data[47:0])
    );

    kkrx_hist_ram u_hist1 (
        .clk           (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer),
        .read_data     (read_data1),
        .write_enable  (write_enable),
        .write_address (write_pointer),
        .write_data    (write_data[95:48])
    );

    // The macro output is registered at once, because its clock-to-output
    // takes about 240 ps of the cycle.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            history0 <= '0;
            history1 <= '0;
        end else if (read_valid) begin
            history0 <= read_data0;
            history1 <= read_data1;
        end
    end

    // ------------------------------------------------------------------
    // Gradients
    // ------------------------------------------------------------------

    // The taps adapt as the complex matrix [a b; c d] that they apply to
    // [w0; w1 - j w2]. Tap 0 is Re a, tap 3 Im a, tap 1 Re b, tap 5 -Re b,
    // taps 2 and 4 Im b, and taps 6 to 11 hold c and d likewise. Each of
    // the eight real parts gets one gradient, summed over both slots.
    logic               products_valid;
    logic               sum_valid;
    logic               scaled_valid;
    logic               gradient_valid;
    logic signed [23:0] step [8];
    logic        [3:0]  slot_error [2][4];
    logic        [7:0]  slot_value [2][6];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            slot_error[0][i] = error[4*i +: 4];
            slot_error[1][i] = error[16+4*i +: 4];
        end
        for (int j = 0; j < 6; j++) begin
            slot_value[0][j] = history0[8*j +: 8];
            slot_value[1][j] = history1[8*j +: 8];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            products_valid <= 1'b0;
            sum_valid <= 1'b0;
            scaled_valid <= 1'b0;
            gradient_valid <= 1'b0;
        end else begin
            products_valid <= error_valid;
            sum_valid <= products_valid;
            scaled_valid <= sum_valid;
            gradient_valid <= scaled_valid;
        end
    end

    // Terms per slot, with errors 0 to 3 = xr, xi, yr, yi and values
    // 0 to 5 = c0, c1, c2, s0, s1, s2:
    //   Re a: er c0 + ei s0                  Im a: ei c0 - er s0
    //   Re b: er c1 + ei s1 - ei c2 + er s2  Im b: er c2 + ei s2 + ei c1 - er s1
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
        localparam int RE = 2 * pol;
        localparam int IM = 2 * pol + 1;

        kkrx_lms_gradient #(
            .TERMS  (4),
            .NEGATE (4'b0000)
        ) u_first_real (
            .clk    (core_clk),
            .errors ({slot_error[1][IM], slot_error[1][RE], slot_error[0][IM], slot_error[0][RE]}),
            .values ({slot_value[1][3], slot_value[1][0], slot_value[0][3], slot_value[0][0]}),
            .shift  (shift),
            .step   (step[4*pol])
        );

        kkrx_lms_gradient #(
            .TERMS  (4),
            .NEGATE (4'b1010)
        ) u_first_imag (
            .clk    (core_clk),
            .errors ({slot_error[1][RE], slot_error[1][IM], slot_error[0][RE], slot_error[0][IM]}),
            .values ({slot_value[1][3], slot_value[1][0], slot_value[0][3], slot_value[0][0]}),
            .shift  (shift),
            .step   (step[4*pol+1])
        );

        kkrx_lms_gradient #(
            .TERMS  (8),
            .NEGATE (8'b0100_0100)
        ) u_second_real (
            .clk    (core_clk),
            .errors ({slot_error[1][RE], slot_error[1][IM], slot_error[1][IM], slot_error[1][RE],
                      slot_error[0][RE], slot_error[0][IM], slot_error[0][IM], slot_error[0][RE]}),
            .values ({slot_value[1][5], slot_value[1][2], slot_value[1][4], slot_value[1][1],
                      slot_value[0][5], slot_value[0][2], slot_value[0][4], slot_value[0][1]}),
            .shift  (shift),
            .step   (step[4*pol+2])
        );

        kkrx_lms_gradient #(
            .TERMS  (8),
            .NEGATE (8'b1000_1000)
        ) u_second_imag (
            .clk    (core_clk),
            .errors ({slot_error[1][RE], slot_error[1][IM], slot_error[1][IM], slot_error[1][RE],
                      slot_error[0][RE], slot_error[0][IM], slot_error[0][IM], slot_error[0][RE]}),
            .values ({slot_value[1][4], slot_value[1][1], slot_value[1][5], slot_value[1][2],
                      slot_value[0][4], slot_value[0][1], slot_value[0][5], slot_value[0][2]}),
            .shift  (shift),
            .step   (step[4*pol+3])
        );
    end

    // ------------------------------------------------------------------
    // Tap update
    // ------------------------------------------------------------------

    // Each tap keeps 8 bits below its 12 fraction bits, so that steps
    // smaller than one tap code still add up instead of rounding away.
    // PART names the part that moves each tap. Taps 5 and 11 hold negated
    // parts, so they move the other way.
    localparam int EXTRA_BITS = 8;
    localparam logic [35:0] PART = {3'd6, 3'd7, 3'd5, 3'd7, 3'd6, 3'd4, 3'd2, 3'd3, 3'd1, 3'd3, 3'd2, 3'd0};
    localparam logic [11:0] RISING = 12'b1000_0010_0000;

    logic signed [23:0] accumulator [12];
    logic signed [24:0] updated     [12];
    logic signed [23:0] limited     [12];

    // The steps that reach the update in the 13 cycles after a load belong to
    // symbols that met the previous set, because the new set is in use in
    // u_mimo two cycles after the load and a symbol's step arrives 11 cycles
    // after it. Those steps are dropped, so that a seed is never spoiled by
    // the gradients of the set that it replaces.
    logic stale;

    kkrx_countdown #(
        .CYCLES (13)
    ) u_stale (
        .clk   (core_clk),
        .rst_n (rst_n),
        .start (tap_load),
        .busy  (stale)
    );

    always_comb begin
        for (int t = 0; t < 12; t++) begin
            if (RISING[t]) begin
                updated[t] = 25'(accumulator[t]) + 25'(step[PART[3*t +: 3]]);
            end else begin
                updated[t] = 25'(accumulator[t]) - 25'(step[PART[3*t +: 3]]);
            end
            if (updated[t][24] == updated[t][23]) begin
                limited[t] = updated[t][23:0];
            end else if (updated[t][24]) begin
                limited[t] = -24'sd8388608;
            end else begin
                limited[t] = 24'sd8388607;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int t = 0; t < 12; t++) begin
            if (!rst_n) begin
                accumulator[t] <= '0;
            end else if (tap_load) begin
                accumulator[t] <= {tap_load_value[16*t +: 16], {EXTRA_BITS{1'b0}}};
            end else if (adapt && gradient_valid && !stale) begin
                accumulator[t] <= limited[t];
            end
        end
    end

    // ------------------------------------------------------------------
    // Tap broadcast
    // ------------------------------------------------------------------

    // The taps leave through one register. u_mimo keeps a copy per slot
    // next to its multipliers, which is the tap set in use.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            taps <= '0;
        end else begin
            for (int t = 0; t < 12; t++) begin
                taps[16*t +: 16] <= accumulator[t][EXTRA_BITS +: 16];
            end
        end
    end

endmodule
