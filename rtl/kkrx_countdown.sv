// ------------------------------------------------------------------
// kkrx_countdown.sv : busy for a fixed number of cycles after a start
// ------------------------------------------------------------------

module kkrx_countdown #(
    parameter int CYCLES = 13
) (
    input  logic clk,
    input  logic rst_n,
    input  logic start,
    output logic busy
);

    localparam int WIDTH = $clog2(CYCLES + 1);

    logic [WIDTH-1:0] count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else if (start) begin
            count <= WIDTH'(CYCLES);
        end else if (count != '0) begin
            count <= count - WIDTH'(1);
        end
    end

    assign busy = (count != '0);

endmodule
