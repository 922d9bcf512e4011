// ------------------------------------------------------------------
// kkrx_stokes_normalize.sv : sequential normalizer and seed taps
// ------------------------------------------------------------------

module kkrx_stokes_normalize #(
    parameter logic [9:0] CARRIER_LEVEL = 10'd506
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               abort,
    input  logic               sums_valid,
    input  logic        [16:0] sum0,
    input  logic signed [16:0] sum1,
    input  logic signed [16:0] sum2,
    input  logic signed [16:0] sum3,
    output logic               fourth_start,
    input  logic               fourth_valid,
    input  logic signed [20:0] fourth_real,
    input  logic signed [20:0] fourth_imag,
    output logic signed [15:0] gain,
    output logic signed [15:0] cross_real,
    output logic signed [15:0] cross_imag,
    output logic               done,
    output logic [191:0]       seed,
    output logic               carrier_ok
);

    localparam logic [15:0] MINIMUM_CARRIER = 16'd2048;
    localparam logic [15:0] MINIMUM_FOURTH = 16'd64;
    localparam logic [5:0]  MULTIPLY_STEPS = 6'd16;
    localparam logic [5:0]  DIVIDE_STEPS = 6'd36;
    localparam logic [5:0]  ROOT_STEPS = 6'd16;

    typedef enum logic [4:0] {
        IDLE,
        SQUARE,
        MAGNITUDE,
        CHECK,
        RATIO,
        SCALE,
        ROOT,
        GAIN,
        INVERSE,
        CROSS,
        WAIT,
        FOURTH_SQUARE,
        FOURTH_MAGNITUDE,
        UNIT,
        HALF,
        TURN,
        FINISH,
        STORE
    } state_t;

    state_t     state;
    state_t     state_next;
    logic [5:0] step;
    logic [2:0] part;

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    // The sums arrive divided by 128 and are saturated to 16 bits.
    function automatic logic signed [15:0] scale_signed(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sd32767;
        end else if (value < -17'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    function automatic logic [15:0] scale_unsigned(input logic [16:0] value);
        return value[16] ? 16'hffff : value[15:0];
    endfunction

    function automatic logic signed [15:0] clamp_fourth(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'sd32767;
        end else if (value < -21'sd32767) begin
            return -16'sd32767;
        end
        return value[15:0];
    endfunction

    function automatic logic [15:0] magnitude_of(input logic signed [15:0] value);
        return value[15] ? 16'(-value) : value;
    endfunction

    function automatic logic signed [15:0] with_sign(input logic [15:0] value, input logic negative);
        return negative ? -$signed(value) : $signed(value);
    endfunction

    function automatic logic signed [15:0] clamp_tap(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sd32767;
        end else if (value < -17'sd32767) begin
            return -16'sd32767;
        end
        return value[15:0];
    endfunction

    // ------------------------------------------------------------------
    // Shift-add multiplier, 16 steps
    // ------------------------------------------------------------------

    logic [19:0] multiplicand;
    logic [19:0] product_high;
    logic [15:0] product_low;
    logic [20:0] product_sum;

    assign product_sum = product_low[0] ? {1'b0, product_high} + {1'b0, multiplicand} : {1'b0, product_high};

    // ------------------------------------------------------------------
    // Restoring divider, 36 steps
    // ------------------------------------------------------------------

    logic [35:0] numerator;
    logic [16:0] divisor;
    logic [17:0] remainder;
    logic [31:0] quotient;
    logic [18:0] remainder_shifted;
    logic [18:0] remainder_trial;

    assign remainder_shifted = {remainder, numerator[35]};
    assign remainder_trial = remainder_shifted - {2'd0, divisor};

    // ------------------------------------------------------------------
    // Restoring square root, 16 steps
    // ------------------------------------------------------------------

    logic [31:0] radicand;
    logic [15:0] root;
    logic [17:0] root_remainder;
    logic [19:0] root_shifted;
    logic [19:0] root_trial;

    assign root_shifted = {root_remainder, radicand[31:30]};
    assign root_trial = root_shifted - {2'd0, root, 2'b01};

    // The remainder before a step is below 2^16, so trial bit 18 is never set.
    logic unused_root_bit;
    assign unused_root_bit = root_trial[18];

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    logic [15:0]        v0;
    logic signed [15:0] v1;
    logic signed [15:0] v2;
    logic signed [15:0] v3;
    logic [23:0]        squares;
    logic [23:0]        squares_next;
    logic [15:0]        magnitude;
    logic signed [17:0] difference;
    logic [16:0]        total;
    logic [15:0]        fourth_magnitude;
    logic signed [15:0] fourth0;
    logic signed [15:0] fourth1;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic               root_is_cosine;
    logic [15:0]        turned [6];
    logic               condition;
    logic               condition_held;

    assign squares_next = squares + {product_high[15:0], product_low[15:8]};

    logic [15:0] fourth0_magnitude;
    logic [15:0] fourth1_magnitude;
    logic [15:0] sine_magnitude;

    // The fourth-power magnitudes are registered. They are first used well after WAIT loads the sums.
    always_ff @(posedge clk) begin
        fourth0_magnitude <= magnitude_of(fourth0);
        fourth1_magnitude <= magnitude_of(fourth1);
    end

    assign sine_magnitude = magnitude_of(sine);

    // The carrier condition needs 3/4 of the carrier power on lane 0, a carrier
    // to signal estimate of 8 (9 dB) or more and a minimum carrier power.
    // V0 - M reaches 65,535, so four times it is compared at 20 bits.
    logic signed [19:0] difference_scaled;

    assign difference_scaled = {difference, 2'b00};

    assign condition = ($signed({v1[15], v1, 1'b0}) >= $signed({2'd0, magnitude}))
                       & ($signed({4'd0, magnitude}) >= difference_scaled)
                       & (magnitude >= MINIMUM_CARRIER);

    function automatic logic signed [15:0] cross_value(input logic [19:0] high, input logic negative);
        logic [15:0] clamped;
        clamped = (high > 20'd32767) ? 16'h7fff : high[15:0];
        return with_sign(clamped, negative);
    endfunction

    // Operands of the Y-row turn products
    function automatic logic signed [15:0] turn_tap(input logic [2:0] index);
        case (index)
            3'd0, 3'd2 : return cross_imag;
            3'd1, 3'd3 : return cross_real;
            default    : return gain;
        endcase
    endfunction

    function automatic logic signed [15:0] turn_factor(input logic [2:0] index);
        return (index == 3'd0 || index == 3'd3 || index == 3'd5) ? sine : cosine;
    endfunction

    function automatic logic turn_negative(input logic [2:0] index);
        return (turn_tap(index) < 16'sd0) ^ (turn_factor(index) < 16'sd0);
    endfunction

    // Magnitudes of the next turn operands, taken a cycle before the store cycle that loads them.
    // Tap and factor stay fixed while a product runs, so the staged values are current.
    logic [2:0]  turn_next;
    logic [15:0] turn_tap_staged;
    logic [15:0] turn_factor_staged;

    assign turn_next = (state == TURN) ? part + 3'd1 : 3'd0;

    always_ff @(posedge clk) begin
        turn_tap_staged <= magnitude_of(turn_tap(turn_next));
        turn_factor_staged <= magnitude_of(turn_factor(turn_next));
    end

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            fourth_start <= 1'b0;
            carrier_ok <= 1'b0;
        end else if (abort) begin
            state <= IDLE;
            done <= 1'b0;
            fourth_start <= 1'b0;
        end else begin
            done <= 1'b0;
            fourth_start <= 1'b0;
            case (state)
                IDLE : begin
                    if (sums_valid) begin
                        state <= SQUARE;
                    end
                end
                CHECK : begin
                    if (condition) begin
                        state <= RATIO;
                    end else begin
                        state <= FINISH;
                    end
                end
                WAIT : begin
                    if (fourth_valid) begin
                        state <= FOURTH_SQUARE;
                    end
                end
                FINISH : begin
                    state <= STORE;
                end
                STORE : begin
                    state <= IDLE;
                    done <= 1'b1;
                    carrier_ok <= condition_held;
                end
                default : begin
                    if (step == 6'd0) begin
                        state <= state_next;
                        fourth_start <= (state == CROSS) && (part == 3'd1);
                    end
                end
            endcase
        end
    end

    // State after the store cycle of an engine state
    always_comb begin
        state_next = FINISH;
        case (state)
            SQUARE : begin
                if (part != 3'd2) begin
                    state_next = SQUARE;
                end else begin
                    state_next = MAGNITUDE;
                end
            end
            MAGNITUDE : state_next = CHECK;
            RATIO : state_next = SCALE;
            SCALE : state_next = ROOT;
            ROOT : state_next = GAIN;
            GAIN : state_next = INVERSE;
            INVERSE : state_next = CROSS;
            CROSS : begin
                if (part != 3'd1) begin
                    state_next = CROSS;
                end else begin
                    state_next = WAIT;
                end
            end
            FOURTH_SQUARE : begin
                if (part != 3'd1) begin
                    state_next = FOURTH_SQUARE;
                end else begin
                    state_next = FOURTH_MAGNITUDE;
                end
            end
            FOURTH_MAGNITUDE : begin
                if (squares_root_small()) begin
                    state_next = TURN;
                end else begin
                    state_next = UNIT;
                end
            end
            UNIT : begin
                if (part != 3'd1) begin
                    state_next = UNIT;
                end else begin
                    state_next = HALF;
                end
            end
            HALF : begin
                if (part != 3'd3) begin
                    state_next = HALF;
                end else begin
                    state_next = TURN;
                end
            end
            TURN : begin
                if (part != 3'd5) begin
                    state_next = TURN;
                end else begin
                    state_next = FINISH;
                end
            end
            default : begin
            end
        endcase
    end

    function automatic logic squares_root_small();
        return root < MINIMUM_FOURTH;
    endfunction

    // Each engine state counts its steps down to 1, then spends one cycle
    // (step = 0) storing the result and loading the next operation.
    always_ff @(posedge clk) begin
        case (state)
            IDLE : begin
                v0 <= scale_unsigned(sum0);
                v1 <= scale_signed(sum1);
                v2 <= scale_signed(sum2);
                v3 <= scale_signed(sum3);
                squares <= '0;
                part <= 3'd0;
                multiply_load({4'd0, magnitude_of(scale_signed(sum1))}, magnitude_of(scale_signed(sum1)));
            end

            SQUARE : begin
                if (step != 6'd0) begin
                    multiply_step();
                end else if (part == 3'd2) begin
                    root_load({squares_next, 8'd0});
                end else begin
                    squares <= squares_next;
                    part <= part + 3'd1;
                    multiply_load({4'd0, magnitude_of((part == 3'd0) ? v2 : v3)}, magnitude_of((part == 3'd0) ? v2 : v3));
                end
            end

            MAGNITUDE : begin
                if (step != 6'd0) begin
                    root_step();
                end else begin
                    magnitude <= root;
                    difference <= $signed({2'd0, v0}) - $signed({2'd0, root});
                    total <= {v1[15], v1} + {1'b0, root};
                end
            end

            CHECK : begin
                condition_held <= condition;
                divide_load({5'd0, total, 14'd0}, {1'b0, magnitude});
            end

            RATIO : begin
                if (step != 6'd0) begin
                    divide_step();
                end else begin
                    divide_load({quotient[15:0], 20'd0}, {1'b0, magnitude});
                end
            end

            SCALE : begin
                if (step != 6'd0) begin
                    divide_step();
                end else begin
                    root_load({quotient[31:0]});
                end
            end

            ROOT : begin
                if (step != 6'd0) begin
                    root_step();
                end else begin
                    multiply_load({10'd0, CARRIER_LEVEL}, root);
                end
            end

            GAIN : begin
                if (step != 6'd0) begin
                    multiply_step();
                end else begin
                    gain <= $signed({product_high[5:0], product_low[15:6]});
                    divide_load({4'd0, product_high[5:0], product_low[15:6], 16'd0}, total);
                end
            end

            INVERSE : begin
                if (step != 6'd0) begin
                    divide_step();
                end else begin
                    part <= 3'd0;
                    multiply_load(quotient[19:0], magnitude_of(v2));
                end
            end

            CROSS : begin
                if (step != 6'd0) begin
                    multiply_step();
                end else if (part == 3'd0) begin
                    cross_real <= cross_value(product_high, v2[15]);
                    part <= 3'd1;
                    multiply_load(multiplicand, magnitude_of(v3));
                end else begin
                    cross_imag <= cross_value(product_high, v3[15]);
                end
            end

            WAIT : begin
                fourth0 <= clamp_fourth(fourth_real);
                fourth1 <= clamp_fourth(fourth_imag);
                squares <= '0;
                part <= 3'd0;
                multiply_load({4'd0, magnitude_of(clamp_fourth(fourth_real))}, magnitude_of(clamp_fourth(fourth_real)));
            end

            FOURTH_SQUARE : begin
                if (step != 6'd0) begin
                    multiply_step();
                end else if (part == 3'd1) begin
                    root_load({squares_next, 8'd0});
                end else begin
                    squares <= squares_next;
                    part <= 3'd1;
                    multiply_load({4'd0, fourth1_magnitude}, fourth1_magnitude);
                end
            end

            FOURTH_MAGNITUDE : begin
                if (step != 6'd0) begin
                    root_step();
                end else begin
                    fourth_magnitude <= root;
                    part <= 3'd0;
                    cosine <= 16'sd16384;
                    sine <= 16'sd0;
                    if (squares_root_small()) begin
                        multiply_load({4'd0, turn_tap_staged}, 16'd0);
                    end else begin
                        divide_load({6'd0, fourth0_magnitude, 14'd0}, {1'b0, root});
                    end
                end
            end

            UNIT : begin
                if (step != 6'd0) begin
                    divide_step();
                end else if (part == 3'd0) begin
                    cosine <= with_sign(quotient[15:0], ~fourth0[15]);
                    part <= 3'd1;
                    divide_load({6'd0, fourth1_magnitude, 14'd0}, {1'b0, fourth_magnitude});
                end else begin
                    sine <= with_sign(quotient[15:0], ~fourth1[15]);
                    part <= 3'd0;
                    half_root_load(cosine);
                end
            end

            HALF : begin
                if (step != 6'd0) begin
                    if (part[0]) begin
                        divide_step();
                    end else begin
                        root_step();
                    end
                end else if (!part[0]) begin
                    divide_load({7'd0, sine_magnitude, 13'd0}, {1'b0, root});
                    part <= part + 3'd1;
                end else begin
                    if (root_is_cosine) begin
                        cosine <= $signed(root);
                        sine <= with_sign(quotient[15:0], sine[15]);
                    end else begin
                        sine <= $signed(root);
                        cosine <= with_sign(quotient[15:0], sine[15]);
                    end
                    if (part == 3'd1) begin
                        part <= 3'd2;
                        half_root_load(root_is_cosine ? $signed(root) : with_sign(quotient[15:0], sine[15]));
                    end else begin
                        part <= 3'd0;
                        multiply_load({4'd0, turn_tap_staged}, root_is_cosine ? quotient[15:0] : root);
                    end
                end
            end

            TURN : begin
                if (step != 6'd0) begin
                    multiply_step();
                end else begin
                    turned[part] <= {product_high[13:0], product_low[15:14]};
                    if (part != 3'd5) begin
                        part <= part + 3'd1;
                        multiply_load({4'd0, turn_tap_staged}, turn_factor_staged);
                    end
                end
            end

            // The signs of the turned Y terms are applied in place one cycle before the seed is
            // loaded, so the seed flops see one add and clamp. The registered condition enables the
            // 192 seed flops, which keeps the comparators off that wide fanout.
            FINISH : begin
                for (int index = 0; index < 6; index++) begin
                    turned[index] <= with_sign(turned[index], turn_negative(3'(index)));
                end
            end

            STORE : begin
                if (condition_held) begin
                    seed <= seed_value();
                end
            end

            default : begin
            end
        endcase
    end

    // Seed taps t0..t11, tap t in bits 16t+15:16t. The Y rows carry the
    // turn by the fourth-power phase.
    function automatic logic [191:0] seed_value();
        logic signed [15:0] term [6];
        for (int index = 0; index < 6; index++) begin
            term[index] = $signed(turned[index]);
        end
        return {-term[4], -term[5], clamp_tap(17'(term[2]) + 17'(term[3])), -term[5], term[4], clamp_tap(17'(term[0]) - 17'(term[1])),
                -cross_real, cross_imag, 16'd0, cross_imag, cross_real, gain};
    endfunction

    task automatic multiply_load(input logic [19:0] value, input logic [15:0] factor);
        multiplicand <= value;
        product_high <= '0;
        product_low <= factor;
        step <= MULTIPLY_STEPS;
    endtask

    task automatic multiply_step();
        {product_high, product_low} <= {product_sum, product_low[15:1]};
        step <= step - 6'd1;
    endtask

    task automatic divide_load(input logic [35:0] value, input logic [16:0] by);
        numerator <= value;
        divisor <= by;
        remainder <= '0;
        quotient <= '0;
        step <= DIVIDE_STEPS;
    endtask

    task automatic divide_step();
        if (remainder_trial[18]) begin
            remainder <= remainder_shifted[17:0];
            quotient <= {quotient[30:0], 1'b0};
        end else begin
            remainder <= remainder_trial[17:0];
            quotient <= {quotient[30:0], 1'b1};
        end
        numerator <= {numerator[34:0], 1'b0};
        step <= step - 6'd1;
    endtask

    task automatic root_load(input logic [31:0] value);
        radicand <= value;
        root <= '0;
        root_remainder <= '0;
        step <= ROOT_STEPS;
    endtask

    task automatic root_step();
        if (root_trial[19]) begin
            root_remainder <= root_shifted[17:0];
            root <= {root[14:0], 1'b0};
        end else begin
            root_remainder <= root_trial[17:0];
            root <= {root[14:0], 1'b1};
        end
        radicand <= {radicand[29:0], 2'b00};
        step <= step - 6'd1;
    endtask

    // Half angle: the root goes on the larger component so that the
    // division that follows is well conditioned.
    task automatic half_root_load(input logic signed [15:0] value);
        root_is_cosine <= !value[15];
        root_load({2'd0, value[15] ? 17'd16384 - 17'($signed(value)) : 17'd16384 + 17'($signed(value)), 13'd0});
    endtask

endmodule
