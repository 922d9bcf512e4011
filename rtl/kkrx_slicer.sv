// ------------------------------------------------------------------
// kkrx_slicer.sv : 16QAM error table and lock detector
// ------------------------------------------------------------------

module kkrx_slicer (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        soft_valid,
    input  logic [47:0] soft_data,
    input  logic        err_mode,
    input  logic        tap_load,
    input  logic [11:0] lock_limit,
    input  logic [11:0] unlock_limit,
    input  logic [2:0]  miss_distance,
    output logic        error_valid,
    output logic [31:0] error,
    output logic        lock,
    output logic        lock_lost,
    output logic        lock_checked
);

    localparam int WINDOW_CYCLES = 256;

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------

    logic        decision_directed;
    logic [11:0] lock_limit_q;
    logic [11:0] unlock_limit_q;
    logic [2:0]  miss_distance_q;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            decision_directed <= 1'b0;
        end else begin
            decision_directed <= err_mode;
        end
    end

    always_ff @(posedge core_clk) begin
        lock_limit_q <= lock_limit;
        unlock_limit_q <= unlock_limit;
        miss_distance_q <= miss_distance;
    end

    // ------------------------------------------------------------------
    // Error table
    // ------------------------------------------------------------------

    // A row holds {distance to the decision, decision error, folded-modulus
    // error}. The folded-modulus column is 2v'(v'^2 - 1) in quarter levels
    // with v' = v - 2 sgn(v), its magnitude rounded up. Codes 32 to 63 are
    // the soft values -32 to -1. Rows match error_table() in model/loop.py.
    function automatic logic [10:0] table_row(input logic [5:0] code);
        logic [10:0] entry;
        case (code)
            6'd0  : entry = {3'd4, -4'sd4, -4'sd8};
            6'd1  : entry = {3'd3, -4'sd3, -4'sd8};
            6'd2  : entry = {3'd2, -4'sd2, -4'sd4};
            6'd3  : entry = {3'd1, -4'sd1, -4'sd2};
            6'd4  : entry = {3'd0,  4'sd0,  4'sd0};
            6'd5  : entry = {3'd1,  4'sd1,  4'sd1};
            6'd6  : entry = {3'd2,  4'sd2,  4'sd1};
            6'd7  : entry = {3'd3,  4'sd3,  4'sd1};
            6'd8  : entry = {3'd4, -4'sd4,  4'sd0};
            6'd9  : entry = {3'd3, -4'sd3, -4'sd1};
            6'd10 : entry = {3'd2, -4'sd2, -4'sd1};
            6'd11 : entry = {3'd1, -4'sd1, -4'sd1};
            6'd12 : entry = {3'd0,  4'sd0,  4'sd0};
            6'd13 : entry = {3'd1,  4'sd1,  4'sd2};
            6'd14 : entry = {3'd2,  4'sd2,  4'sd4};
            6'd15 : entry = {3'd3,  4'sd3,  4'sd7};
            6'd16 : entry = {3'd4,  4'sd4,  4'sd7};
            6'd17 : entry = {3'd5,  4'sd5,  4'sd7};
            6'd18 : entry = {3'd6,  4'sd6,  4'sd7};
            6'd19 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd20 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd21 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd22 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd23 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd24 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd25 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd26 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd27 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd28 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd29 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd30 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd31 : entry = {3'd7,  4'sd7,  4'sd7};
            6'd32 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd33 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd34 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd35 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd36 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd37 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd38 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd39 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd40 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd41 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd42 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd43 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd44 : entry = {3'd7, -4'sd8, -4'sd8};
            6'd45 : entry = {3'd7, -4'sd7, -4'sd8};
            6'd46 : entry = {3'd6, -4'sd6, -4'sd8};
            6'd47 : entry = {3'd5, -4'sd5, -4'sd8};
            6'd48 : entry = {3'd4, -4'sd4, -4'sd8};
            6'd49 : entry = {3'd3, -4'sd3, -4'sd8};
            6'd50 : entry = {3'd2, -4'sd2, -4'sd4};
            6'd51 : entry = {3'd1, -4'sd1, -4'sd2};
            6'd52 : entry = {3'd0,  4'sd0,  4'sd0};
            6'd53 : entry = {3'd1,  4'sd1,  4'sd1};
            6'd54 : entry = {3'd2,  4'sd2,  4'sd1};
            6'd55 : entry = {3'd3,  4'sd3,  4'sd1};
            6'd56 : entry = {3'd4, -4'sd4,  4'sd0};
            6'd57 : entry = {3'd3, -4'sd3, -4'sd1};
            6'd58 : entry = {3'd2, -4'sd2, -4'sd1};
            6'd59 : entry = {3'd1, -4'sd1, -4'sd1};
            6'd60 : entry = {3'd0,  4'sd0,  4'sd0};
            6'd61 : entry = {3'd1,  4'sd1,  4'sd2};
            6'd62 : entry = {3'd2,  4'sd2,  4'sd4};
            6'd63 : entry = {3'd3,  4'sd3,  4'sd7};
        endcase
        return entry;
    endfunction

    logic [10:0] row      [8];
    logic [3:0]  selected [8];
    logic        miss     [8];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            row[i] = table_row(soft_data[6*i +: 6]);
            selected[i] = decision_directed ? row[i][7:4] : row[i][3:0];
            miss[i] = row[i][10:8] >= miss_distance_q;
        end
    end

    logic [7:0] missed;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error <= '0;
            missed <= '0;
        end else begin
            error_valid <= soft_valid;
            for (int i = 0; i < 8; i++) begin
                error[4*i +: 4] <= soft_valid ? selected[i] : 4'd0;
                missed[i] <= soft_valid & miss[i];
            end
        end
    end

    // ------------------------------------------------------------------
    // Lock detector
    // ------------------------------------------------------------------

    logic       count_valid;
    logic [3:0] miss_sum;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            miss_sum <= '0;
        end else begin
            count_valid <= error_valid;
            miss_sum <= 4'(missed[0]) + 4'(missed[1]) + 4'(missed[2]) + 4'(missed[3])
                      + 4'(missed[4]) + 4'(missed[5]) + 4'(missed[6]) + 4'(missed[7]);
        end
    end

    // Misses are counted over a window of valid cycles. A tap load starts
    // a new window, and the misses of the next 10 cycles are not counted,
    // because they belong to symbols that met the previous set: the new set
    // is in use two cycles after the load, and a symbol's misses are counted
    // 9 cycles after it enters the MIMO. A count never mixes two tap sets.
    logic [7:0]  window_count;
    logic [11:0] miss_count;
    logic        window_done;
    logic [11:0] window_total;
    logic        stale;

    kkrx_countdown #(
        .CYCLES (10)
    ) u_stale (
        .clk   (core_clk),
        .rst_n (rst_n),
        .start (tap_load),
        .busy  (stale)
    );

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            window_count <= '0;
            miss_count <= '0;
            window_done <= 1'b0;
            window_total <= '0;
        end else begin
            window_done <= 1'b0;
            if (tap_load || stale) begin
                window_count <= '0;
                miss_count <= '0;
            end else if (count_valid) begin
                if (window_count == 8'(WINDOW_CYCLES - 1)) begin
                    window_total <= miss_count + 12'(miss_sum);
                    window_done <= 1'b1;
                    window_count <= '0;
                    miss_count <= '0;
                end else begin
                    window_count <= window_count + 8'd1;
                    miss_count <= miss_count + 12'(miss_sum);
                end
            end
        end
    end

    // Lock is won and lost only at the end of a window. A tap load clears
    // it without lock_lost, because the receiver then acquires anew.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            lock <= 1'b0;
            lock_lost <= 1'b0;
            lock_checked <= 1'b0;
        end else begin
            lock_lost <= 1'b0;
            lock_checked <= window_done & ~tap_load;
            if (tap_load) begin
                lock <= 1'b0;
            end else if (window_done) begin
                if (!lock && window_total <= lock_limit_q) begin
                    lock <= 1'b1;
                end
                if (lock && window_total > unlock_limit_q) begin
                    lock <= 1'b0;
                    lock_lost <= 1'b1;
                end
            end
        end
    end

endmodule
