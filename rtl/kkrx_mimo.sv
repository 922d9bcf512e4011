// ------------------------------------------------------------------
// kkrx_mimo.sv : real 3x4 MIMO, rotation and soft values
// ------------------------------------------------------------------

module kkrx_mimo (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic [71:0]  recon_w,
    input  logic [19:0]  recon_cos,
    input  logic [19:0]  recon_sin,
    input  logic         recon_valid,
    input  logic [9:0]   carrier_level,
    input  logic [191:0] taps,
    output logic         soft_valid,
    output logic [47:0]  soft_data,
    output logic         hist_valid,
    output logic [95:0]  hist_data
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic        input_valid;
    logic [71:0] input_w;
    logic [19:0] input_cos;
    logic [19:0] input_sin;
    logic [9:0]  carrier;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= recon_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        input_w <= recon_w;
        input_cos <= recon_cos;
        input_sin <= recon_sin;
        carrier <= carrier_level;
    end

    // ------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------

    logic product_valid;
    logic sum_valid;
    logic u_valid;
    logic rotate_valid;
    logic partial_valid;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            u_valid <= 1'b0;
            rotate_valid <= 1'b0;
            partial_valid <= 1'b0;
            soft_valid <= 1'b0;
        end else begin
            product_valid <= input_valid;
            sum_valid <= product_valid;
            u_valid <= sum_valid;
            rotate_valid <= u_valid;
            partial_valid <= rotate_valid;
            soft_valid <= partial_valid;
        end
    end

    assign hist_valid = sum_valid;

    // ------------------------------------------------------------------
    // Carrier trim
    // ------------------------------------------------------------------

    // The taps cannot remove the carrier mismatch that polarization-dependent
    // loss leaves on X real, because the centered history hides most of the
    // carrier from the gradient. The trim integrates the X real errors of
    // both slots and is subtracted with the carrier, in 1/2048 soft codes.
    localparam int TRIM_STEP = 3;

    logic signed [3:0]  slot_error [2];
    logic signed [3:0]  carrier_error;
    logic signed [14:0] trim_sum;
    logic signed [13:0] carrier_trim;

    // Inside -16 to +15 the decision error is the low three bits less 4.
    // Only errors of 3 codes or less count, so that saturated or scattered
    // values before lock leave the trim in place.
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            if (soft_data[24*slot+5] == soft_data[24*slot+4] && soft_data[24*slot +: 3] != 3'd0) begin
                slot_error[slot] = $signed({1'b0, soft_data[24*slot +: 3]}) - 4'sd4;
            end else begin
                slot_error[slot] = 4'sd0;
            end
        end
    end

    assign trim_sum = 15'(carrier_trim) + (15'(carrier_error) <<< TRIM_STEP);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            carrier_error <= '0;
            carrier_trim <= '0;
        end else begin
            carrier_error <= soft_valid ? slot_error[0] + slot_error[1] : 4'sd0;
            if (trim_sum > 15'sd8191) begin
                carrier_trim <= 14'sd8191;
            end else if (trim_sum < -15'sd8192) begin
                carrier_trim <= -14'sd8192;
            end else begin
                carrier_trim <= trim_sum[13:0];
            end
        end
    end

    // The carrier, the trim and the rounding of the soft values enter the
    // partial sums of the rotation (kkrx_mimo_rotate), the rounding and
    // the carrier in the coarse sums (2^6 of the fine weight) and the
    // trim in the fine sum of X real: 2^10 - 2^9 carrier - trim in all.
    logic signed [14:0] carrier_coarse;
    logic signed [14:0] trim_fine;

    assign carrier_coarse = 15'sd16 - (15'(carrier) <<< 3);
    assign trim_fine = -15'(carrier_trim);

    // ------------------------------------------------------------------
    // Per symbol slot
    // ------------------------------------------------------------------

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot

        logic [11:0][12:0]   slot_taps;
        logic signed [9:0]   cos_phi;
        logic signed [9:0]   sin_phi;
        logic signed [9:0]   product_cos;
        logic signed [9:0]   product_sin;
        logic signed [9:0]   sum_cos;
        logic signed [9:0]   sum_sin;
        logic signed [9:0]   u_cos;
        logic signed [9:0]   u_sin;
        logic signed [11:0]  u       [4];
        logic signed [18:0]  coarse  [4];
        logic signed [17:0]  fine    [4];
        logic signed [24:0]  total   [4];
        logic signed [13:0]  rounded [4];

        assign cos_phi = input_cos[10*slot +: 10];
        assign sin_phi = input_sin[10*slot +: 10];

        // Each slot keeps its own copy of the taps in use next to its
        // multipliers, so that the long wire from u_lms ends in a register.
        // keep stops synthesis from merging the copies of the two slots.
        // The products use tap bits 15 to 3 only.
        (* keep *)
        always_ff @(posedge core_clk) begin
            for (int t = 0; t < 12; t++) begin
                slot_taps[t] <= taps[16*t+3 +: 13];
            end
        end

        // Dot products per output. Every row takes w from its own copy of
        // the input register, so that the fanout to the multipliers stays
        // local.
        for (genvar row = 0; row < 4; row++) begin : g_row
            logic [35:0] row_w;

            (* keep *)
            always_ff @(posedge core_clk) begin
                row_w <= recon_w[36*slot +: 36];
            end

            kkrx_mimo_dot u_dot (
                .clk  (core_clk),
                .w    (row_w),
                .taps ({slot_taps[3*row+2], 3'd0, slot_taps[3*row+1], 3'd0, slot_taps[3*row], 3'd0}),
                .u    (u[row])
            );
        end

        // History values
        kkrx_mimo_scale u_scale (
            .clk     (core_clk),
            .cos_phi (cos_phi[9:2]),
            .sin_phi (sin_phi[9:2]),
            .w       (input_w[36*slot +: 36]),
            .scaled  (hist_data[48*slot +: 48])
        );

        // Phase delay to the rotation
        always_ff @(posedge core_clk) begin
            product_cos <= cos_phi;
            product_sin <= sin_phi;
            sum_cos <= product_cos;
            sum_sin <= product_sin;
            u_cos <= sum_cos;
            u_sin <= sum_sin;
        end

        // Rotation of X and Y
        for (genvar pol = 0; pol < 2; pol++) begin : g_pol
            logic signed [14:0] real_coarse_add;
            logic signed [14:0] real_fine_add;

            if (pol == 0) begin : g_x
                assign real_coarse_add = carrier_coarse;
                assign real_fine_add = trim_fine;
            end else begin : g_y
                assign real_coarse_add = 15'sd16;
                assign real_fine_add = 15'sd0;
            end

            kkrx_mimo_rotate u_rotate (
                .clk             (core_clk),
                .cos_phi         (u_cos),
                .sin_phi         (u_sin),
                .real_in         (u[2*pol]),
                .imag_in         (u[2*pol+1]),
                .real_coarse_add (real_coarse_add),
                .real_fine_add   (real_fine_add),
                .imag_coarse_add (15'sd16),
                .real_coarse     (coarse[2*pol]),
                .real_fine       (fine[2*pol]),
                .imag_coarse     (coarse[2*pol+1]),
                .imag_fine       (fine[2*pol+1])
            );
        end

        // Carrier removal and soft values. The rotated value 2^6 coarse +
        // fine has 13 fraction bits and is never registered on its own; the
        // partial sums already hold the carrier, trim and rounding terms.
        always_comb begin
            for (int i = 0; i < 4; i++) begin
                total[i] = (25'(coarse[i]) <<< 6) + 25'(fine[i]);
                rounded[i] = 14'(total[i] >>> 11);
            end
        end

        always_ff @(posedge core_clk) begin
            for (int i = 0; i < 4; i++) begin
                if (rounded[i] > 14'sd31) begin
                    soft_data[24*slot+6*i +: 6] <= 6'h1f;
                end else if (rounded[i] < -14'sd32) begin
                    soft_data[24*slot+6*i +: 6] <= 6'h20;
                end else begin
                    soft_data[24*slot+6*i +: 6] <= rounded[i][5:0];
                end
            end
        end

    end

endmodule
