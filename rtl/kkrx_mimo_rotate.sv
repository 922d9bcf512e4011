// ------------------------------------------------------------------
// kkrx_mimo_rotate.sv : rotation of one polarization by exp(j phi)
// ------------------------------------------------------------------

module kkrx_mimo_rotate (
    input  logic               clk,
    input  logic signed [9:0]  cos_phi,
    input  logic signed [9:0]  sin_phi,
    input  logic signed [11:0] real_in,
    input  logic signed [11:0] imag_in,
    input  logic signed [14:0] real_coarse_add,
    input  logic signed [14:0] real_fine_add,
    input  logic signed [14:0] imag_coarse_add,
    output logic signed [18:0] real_coarse,
    output logic signed [17:0] real_fine,
    output logic signed [18:0] imag_coarse,
    output logic signed [17:0] imag_fine
);

    // ------------------------------------------------------------------
    // Stage 1: partial products
    // ------------------------------------------------------------------

    // u is split into a signed high half and an unsigned low half of
    // 6 bits each, as in the MIMO products.
    logic signed [6:0]  real_low;
    logic signed [5:0]  real_high;
    logic signed [6:0]  imag_low;
    logic signed [5:0]  imag_high;
    logic signed [15:0] cos_real_low;
    logic signed [15:0] cos_real_high;
    logic signed [15:0] sin_real_low;
    logic signed [15:0] sin_real_high;
    logic signed [15:0] cos_imag_low;
    logic signed [15:0] cos_imag_high;
    logic signed [15:0] sin_imag_low;
    logic signed [15:0] sin_imag_high;

    assign real_low = {1'b0, real_in[5:0]};
    assign real_high = real_in[11:6];
    assign imag_low = {1'b0, imag_in[5:0]};
    assign imag_high = imag_in[11:6];

    always_ff @(posedge clk) begin
        cos_real_low <= 16'(cos_phi * real_low);
        cos_real_high <= 16'(cos_phi * real_high);
        sin_real_low <= 16'(sin_phi * real_low);
        sin_real_high <= 16'(sin_phi * real_high);
        cos_imag_low <= 16'(cos_phi * imag_low);
        cos_imag_high <= 16'(cos_phi * imag_high);
        sin_imag_low <= 16'(sin_phi * imag_low);
        sin_imag_high <= 16'(sin_phi * imag_high);
    end

    // ------------------------------------------------------------------
    // Stage 2: partial sums
    // ------------------------------------------------------------------

    // The coarse sums weigh 2^6 against the fine ones. Each sum takes a
    // constant or slowly changing term of the soft stage (rounding,
    // carrier and trim, from u_mimo) with the same weight, so that the
    // soft stage adds only the coarse and the fine sum.
    always_ff @(posedge clk) begin
        real_coarse <= 19'(cos_real_high) - 19'(sin_imag_high) + 19'(real_coarse_add);
        real_fine <= 18'(cos_real_low) - 18'(sin_imag_low) + 18'(real_fine_add);
        imag_coarse <= 19'(sin_real_high) + 19'(cos_imag_high) + 19'(imag_coarse_add);
        imag_fine <= 18'(sin_real_low) + 18'(cos_imag_low);
    end

endmodule
